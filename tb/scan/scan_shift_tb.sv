// Scan shift through every chain of the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 32;
  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gallego_ssw dut (
    .clk_smp        (clk),
    .rst_smp_n      (1'b1),
    .smp_data       (48'h0),
    .smp_gate       (1'b0),
    .smp_valid      (1'b0),
    .stop_req       (1'b0),
    .stop_ack       (),
    .rec_valid      (),
    .rec_data       (),
    .freq_valid     (),
    .freq_word      (),
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .core_clk_en    (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, the same on all three clock ports
  always #(PERIOD / 2.0) clk = ~clk;

  // Pattern: 16 alternating bits, then a walking one at 23, zeros after
  function automatic logic pattern(input int index);
    if (index < 16) return (index % 2) == 0;
    return index == 23;
  endfunction

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  string missed [CHAINS];

  initial begin
    int total;
    int failed;
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish(0);
      end
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      if (length[chain] + WINDOW > total) total = length[chain] + WINDOW;
    end
    $display("SCAN shift of %0d bits, window %0d, period %0.1f ns", total, WINDOW, PERIOD);

    // Drive while the clock is low, look after each rising edge
    for (int shift = 0; shift < total; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(shift);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = shift + 1 - length[chain];
        if (index < 0 || index >= WINDOW) continue;
        expected = pattern(index) ^ inverted[chain][0];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0) begin
            first_miss[chain] = index;
            missed[chain] = $sformatf("bit %0d: got %b expected %b", index, scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN chain %0d length %0d: pass", chain, length[chain]);
      end else begin
        $display("SCAN chain %0d length %0d: FAIL, %0d of %0d bits wrong, first %s", chain, length[chain],
                 mismatches[chain], WINDOW, missed[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
    $finish(0);
  end

endmodule
