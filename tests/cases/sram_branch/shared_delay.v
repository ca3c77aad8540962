// Bad input of scripts/check_sram_branches.py, written for its test: the
// hold delay cell in front of the SRAM's data input also drives an inverter
// of the logic, which must fail the check.
module shared_delay (clk, d, y);
  input clk;
  input d;
  output y;
  wire q;
  wire q_delayed;
  sg13g2_dfrbpq_1 reg_q (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q));
  sg13g2_dlygate4sd3_1 hold1 (.A(q), .X(q_delayed));
  sg13g2_inv_1 logic_inv (.A(q_delayed), .Y(y));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (.A_CLK(clk), .A_DIN({q_delayed, q}));
endmodule
