// Two-level timing test: block

module tiny_block (clk, bus_i, bus_o, q_o);
  input clk;
  input bus_i;
  output bus_o;
  output q_o;
  wire clk_buf, a_n, a_q, sel_n, g_y, b_n;

  BUFx2_ASAP7_75t_R ck (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(clk_buf), .D(bus_i), .QN(a_n));
  INVx1_ASAP7_75t_R i_a (.A(a_n), .Y(a_q));
  DFFHQNx1_ASAP7_75t_R bist_sel_q (.CLK(clk_buf), .D(sel_n), .QN(sel_n));
  AND2x2_ASAP7_75t_R g (.A(a_q), .B(sel_n), .Y(g_y));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(clk_buf), .D(g_y), .QN(b_n));
  BUFx2_ASAP7_75t_R u_q (.A(b_n), .Y(q_o));
  BUFx2_ASAP7_75t_R u_ft (.A(bus_i), .Y(bus_o));
endmodule
