// Wrapper of gallego_ssw for reading its hand-off views back

module gallego_ssw_wrapper (
  input         clk_smp,
  input         rst_smp_n,
  input  [47:0] smp_data,
  input         smp_gate,
  input         smp_valid,
  input         stop_req,
  output        stop_ack,
  output        rec_valid,
  output [63:0] rec_data,
  output        freq_valid,
  output [31:0] freq_word,
  input         clk_core,
  input         rst_core_n,
  input         core_clk_en,
  input         clk_ring,
  input         rst_ring_n,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  gallego_ssw u_block (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_gate(smp_gate),
    .smp_valid(smp_valid),
    .stop_req(stop_req),
    .stop_ack(stop_ack),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .freq_valid(freq_valid),
    .freq_word(freq_word),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_clk_en(core_clk_en),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
