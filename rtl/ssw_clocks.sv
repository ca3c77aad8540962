// Clocks and resets

module ssw_clocks (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_clk_en,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic smp_rst_n,
  output logic core_rst_n,
  output logic ring_rst_n,
  output logic core_gclk,
  output logic core_tick,
  output logic core_next_tick
);

  logic enable_sync;
  logic enable_q;

  // Synchronize the resets
  ssw_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // Release the core reset on the ungated root so that it works while the gate is closed
  ssw_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ssw_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Synchronize the gate enable
  ssw_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (core_clk_en),
    .q     (enable_sync)
  );

  // Register the enable and the tick of the last edge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      core_tick <= 1'b0;
    end else begin
      enable_q <= enable_sync;
      core_tick <= enable_q;
    end
  end

  // The gate passes the next edge exactly when the synchronized enable is 1 now
  assign core_next_tick = enable_sync;

  // Gate the core root
  ssw_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

endmodule
