// Test input of test-power-split: a netlist that is never read, since its SPEF is missing
module gallego_ssw (clk_core, rec_valid);
  input clk_core;
  output rec_valid;
  sg13g2_inv_1 u_inv (.A(clk_core), .Y(rec_valid));
endmodule
