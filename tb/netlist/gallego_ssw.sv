// Final netlist in the place of the RTL top

`timescale 1ns/1ps

module gallego_ssw (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [47:0] smp_data,
  input  logic        smp_gate,
  input  logic        smp_valid,
  input  logic        stop_req,
  output logic        stop_ack,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        freq_valid,
  output logic [31:0] freq_word,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_clk_en,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  gallego_ssw_netlist netlist (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_gate       (smp_gate),
    .smp_valid      (smp_valid),
    .stop_req       (stop_req),
    .stop_ack       (stop_ack),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .freq_valid     (freq_valid),
    .freq_word      (freq_word),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_clk_en    (core_clk_en),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
