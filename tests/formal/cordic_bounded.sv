// CORDIC on 25-bit window sums

module cordic_bounded (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  in_tag,
  input  logic [24:0] in_i,
  input  logic [24:0] in_q,
  output logic [1:0]  out_tag,
  output logic [15:0] out_phase,
  output logic [27:0] out_magnitude,
  output logic        header_ahead
);

  logic [15:0] phase;
  logic [27:0] magnitude;
  logic        out_window;

  // Sign-extend the window sums, as the correlator delivers them
  ssw_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tag        (in_tag),
    .in_i          (28'(signed'(in_i))),
    .in_q          (28'(signed'(in_q))),
    .out_tag       (out_tag),
    .out_phase     (phase),
    .out_magnitude (magnitude),
    .header_ahead  (header_ahead)
  );

  // Show the result only with a window tag. The data registers have no reset
  // and hold a stale or power-up value under any other tag, which is never read.
  assign out_window    = out_tag == 2'd1 || out_tag == 2'd2;
  assign out_phase     = out_window ? phase : 16'd0;
  assign out_magnitude = out_window ? magnitude : 28'd0;

endmodule
