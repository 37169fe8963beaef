// Two-level timing test: the same design flattened by hand

module tiny_top (clk, in_i, out_o);
  input clk;
  input in_i;
  output out_o;
  wire clk_t, s_n, b01, b1e, q0, q1, g_y, d_n, q_n;
  wire u_b0_clk_buf, u_b0_a_n, u_b0_a_q, u_b0_sel_n, u_b0_g_y, u_b0_b_n;
  wire u_b1_clk_buf, u_b1_a_n, u_b1_a_q, u_b1_sel_n, u_b1_g_y, u_b1_b_n;

  BUFx4_ASAP7_75t_R ck (.A(clk), .Y(clk_t));
  DFFHQNx1_ASAP7_75t_R r_src (.CLK(clk_t), .D(in_i), .QN(s_n));

  BUFx2_ASAP7_75t_R u_b0_ck (.A(clk_t), .Y(u_b0_clk_buf));
  DFFHQNx1_ASAP7_75t_R u_b0_r_a (.CLK(u_b0_clk_buf), .D(s_n), .QN(u_b0_a_n));
  INVx1_ASAP7_75t_R u_b0_i_a (.A(u_b0_a_n), .Y(u_b0_a_q));
  DFFHQNx1_ASAP7_75t_R u_b0_bist_sel_q (.CLK(u_b0_clk_buf), .D(u_b0_sel_n), .QN(u_b0_sel_n));
  AND2x2_ASAP7_75t_R u_b0_g (.A(u_b0_a_q), .B(u_b0_sel_n), .Y(u_b0_g_y));
  DFFHQNx1_ASAP7_75t_R u_b0_r_b (.CLK(u_b0_clk_buf), .D(u_b0_g_y), .QN(u_b0_b_n));
  BUFx2_ASAP7_75t_R u_b0_u_q (.A(u_b0_b_n), .Y(q0));
  BUFx2_ASAP7_75t_R u_b0_u_ft (.A(s_n), .Y(b01));

  BUFx2_ASAP7_75t_R u_b1_ck (.A(clk_t), .Y(u_b1_clk_buf));
  DFFHQNx1_ASAP7_75t_R u_b1_r_a (.CLK(u_b1_clk_buf), .D(b01), .QN(u_b1_a_n));
  INVx1_ASAP7_75t_R u_b1_i_a (.A(u_b1_a_n), .Y(u_b1_a_q));
  DFFHQNx1_ASAP7_75t_R u_b1_bist_sel_q (.CLK(u_b1_clk_buf), .D(u_b1_sel_n), .QN(u_b1_sel_n));
  AND2x2_ASAP7_75t_R u_b1_g (.A(u_b1_a_q), .B(u_b1_sel_n), .Y(u_b1_g_y));
  DFFHQNx1_ASAP7_75t_R u_b1_r_b (.CLK(u_b1_clk_buf), .D(u_b1_g_y), .QN(u_b1_b_n));
  BUFx2_ASAP7_75t_R u_b1_u_q (.A(u_b1_b_n), .Y(q1));
  BUFx2_ASAP7_75t_R u_b1_u_ft (.A(b01), .Y(b1e));

  DFFHQNx1_ASAP7_75t_R r_dst (.CLK(clk_t), .D(b1e), .QN(d_n));
  AND2x2_ASAP7_75t_R g (.A(q0), .B(q1), .Y(g_y));
  DFFHQNx1_ASAP7_75t_R r_q (.CLK(clk_t), .D(g_y), .QN(q_n));
  AND2x2_ASAP7_75t_R o (.A(d_n), .B(q_n), .Y(out_o));
endmodule
