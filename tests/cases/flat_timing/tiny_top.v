// Two-level timing test: top

module tiny_top (clk, in_i, out_o);
  input clk;
  input in_i;
  output out_o;
  wire clk_t, s_n, b01, b1e, q0, q1, g_y, d_n, q_n;

  BUFx4_ASAP7_75t_R ck (.A(clk), .Y(clk_t));
  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_t), .D(in_i), .QN(s_n));
  tiny_block u_b0 (.clk(clk_t), .bus_i(s_n), .bus_o(b01), .q_o(q0));
  tiny_block u_b1 (.clk(clk_t), .bus_i(b01), .bus_o(b1e), .q_o(q1));
  DFFHQNx1_ASAP7_75t_R r_dst (.CLK(clk_t), .D(b1e), .QN(d_n));
  AND2x2_ASAP7_75t_R g (.A(q0), .B(q1), .Y(g_y));
  DFFHQNx1_ASAP7_75t_R r_q (.CLK(clk_t), .D(g_y), .QN(q_n));
  AND2x2_ASAP7_75t_R o (.A(d_n), .B(q_n), .Y(out_o));
endmodule
