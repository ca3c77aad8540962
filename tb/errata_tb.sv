// Errata checks on the top-level testbench

`include "gallego_ssw_tb.sv"

module gallego_ssw_errata (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_ring_n,
  input logic        rec_valid,
  input logic [63:0] rec_data,
  input logic        freq_valid,
  input logic [31:0] freq_word
);

  localparam logic [7:0] F2_SAMPLE = 8'h20;
  localparam logic [7:0] F2_CORE   = 8'h21;
  localparam logic [7:0] F3        = 8'h30;
  localparam logic [7:0] F4        = 8'h40;
  localparam int MAX_LINES = 256;

  // Intent of the run, one line a check, four 32-bit fields a line:
  //   F-2: close word or gate edges, held spiral, spiral after the reset, LOOP
  //   F-3: intended word, FREQ_BASE, {e, KP, KI}, integrator
  //   F-4: swept position, position field, continuous timing, timing field
  logic [127:0] intent [MAX_LINES];
  logic [7:0]   erratum = 8'h00;
  int           lines = 0;
  int           windows = 0;
  bit           loaded = 1'b0;

  task automatic fail(input string message);
    gallego_ssw_tb.fail(message);
  endtask

  function automatic logic [31:0] field(input int line, input int index);
    return intent[line][127 - 32 * index -: 32];
  endfunction

  // Load the intent file beside the case files
  initial begin
    string file;
    #1;
    file = {gallego_ssw_tb.case_dir, gallego_ssw_tb.test_name, "_intent.hex"};
    intent[0] = 'x;
    $readmemh(file, intent);
    if ($isunknown(intent[0])) begin
      fail($sformatf("no erratum intent in %s", file));
    end else begin
      erratum = intent[0][127:120];
      windows = int'(intent[0][103:96]);
      lines = int'(intent[0][31:0]);
      loaded = 1'b1;
      case (erratum)
        F2_SAMPLE: $display("BENCH erratum F-2 (sample side): %0d trials of an APPLY under a held crossing and a ring reset; the interface keeps the applied sets across a ring reset, so each crossing after the reset must give its record",
                            lines);
        F2_CORE: $display("BENCH erratum F-2 (core side): %0d trials of a core APPLY seen while a record holds the take and the gate closes, then a ring reset; the interface keeps the applied sets across a ring reset, so each record under LOOP must give its frequency word",
                          lines);
        F3: $display("BENCH erratum F-3: %0d frequency words against FREQ_BASE + (e << KP) + integ held to 0 to 2^32 - 1; this expectation is the specification's intent, computed in the check, while the specification's formula, the model and the RTL take the sum modulo 2^32",
                     lines);
        F4: $display("BENCH erratum F-4: %0d records against a continuous common phase (window differences unwrapped in turn, computed by the generator from the model's window phases); the specification's d(i) = wrap(p(i) - p(0)), the model and the RTL jump by about 65536/W at half a turn",
                     lines);
        default: begin
          fail($sformatf("unknown erratum code %02x in %s", erratum, file));
          loaded = 1'b0;
        end
      endcase
    end
  end

  // F-2: one trial a ring reset. The record of the crossing after the held one
  // must come, and under LOOP with its frequency word.
  int      trial = -1;
  bit      after_seen = 1'b0;
  realtime reset_at = 0.0;
  int      trials_hit = 0;

  function automatic bit is_f2();
    return loaded && (erratum == F2_SAMPLE || erratum == F2_CORE);
  endfunction

  task automatic close_trial();
    logic [7:0] spiral;
    if (trial < 0 || trial >= lines) return;
    spiral = field(trial + 1, 2);
    if (!after_seen) begin
      trials_hit++;
      fail($sformatf("erratum F-2 (%s side): trial %0d, no record of spiral %0d after the ring reset at %0.3f ns; the %s domain took the reset values of its set from a request that the reset had already dropped",
                     erratum == F2_SAMPLE ? "sample" : "core", trial, spiral, reset_at,
                     erratum == F2_SAMPLE ? "sample" : "core"));
    end
  endtask

  always @(negedge rst_ring_n) begin
    if (is_f2() && gallego_ssw_tb.started) begin
      close_trial();
      trial++;
      after_seen = 1'b0;
      reset_at = $realtime;
      if (trial < lines) begin
        if (erratum == F2_SAMPLE) begin
          $display("BENCH %0t erratum F-2 trial %0d: ring reset under the held crossing of spiral %0d, whose last window closes on gate word %0d",
                   $time, trial, field(trial + 1, 1), field(trial + 1, 0));
        end else begin
          $display("BENCH %0t erratum F-2 trial %0d: ring reset with the gate closed, held crossing of spiral %0d, gate first closed %0d clk_core edges after its start word",
                   $time, trial, field(trial + 1, 1), field(trial + 1, 0));
        end
      end
    end
  end

  task automatic expect_frequency(input int number, input logic [7:0] spiral);
    for (int edge_count = 0; edge_count < 8; edge_count++) begin
      @(posedge clk_core);
      if (freq_valid === 1'b1) return;
    end
    trials_hit++;
    fail($sformatf("erratum F-2 (core side): trial %0d, the record of spiral %0d after the ring reset at %0.3f ns has no frequency word; the core took LOOP 0 (the reset core set) from a request that the reset had already dropped",
                   number, spiral, reset_at));
  endtask

  // F-3: the check's own integrator, from the timing field at the pins
  longint integ = 0;
  int     words_seen = 0;
  int     records_seen = 0;
  logic signed [15:0] last_timing = '0;

  task automatic check_frequency_word();
    int line;
    logic [31:0] freq_base;
    int kp, ki;
    logic signed [15:0] error;
    longint sum, intended;
    line = ++words_seen;
    if (line > lines) begin
      fail($sformatf("erratum F-3 check: frequency word %0d beyond the %0d of the intent", line - 1,
                     lines));
      return;
    end
    freq_base = field(line, 1);
    error = field(line, 2) >> 16;
    kp = int'(field(line, 2) >> 8) & 15;
    ki = int'(field(line, 2)) & 15;
    if (error !== last_timing) begin
      fail($sformatf("erratum F-3 check: record timing %0d, the intent has %0d", last_timing, error));
    end
    integ = integ + (longint'(error) <<< ki);
    if (integ > 64'sh7fff_ffff) integ = 64'sh7fff_ffff;
    if (integ < -64'sh8000_0000) integ = -64'sh8000_0000;
    sum = longint'(freq_base) + (longint'(error) <<< kp) + integ;
    intended = sum;
    if (intended > 64'sh0_ffff_ffff) intended = 64'sh0_ffff_ffff;
    if (intended < 0) intended = 0;
    if (intended[31:0] !== field(line, 0)) begin
      fail($sformatf("erratum F-3 check: intended word %08x, the generator has %08x", intended[31:0],
                     field(line, 0)));
    end
    $display("BENCH %0t erratum F-3 word %0d: e %0d, FREQ_BASE %08x, KP %0d, KI %0d, integ %0d, sum %0d, freq_word %08x, intended %08x",
             $time, line - 1, error, freq_base, kp, ki, integ, sum, freq_word, intended[31:0]);
    if (freq_word !== intended[31:0]) begin
      fail($sformatf("erratum F-3: frequency word %0d is %08x where the loop needs %08x; FREQ_BASE %08x + (e %0d << KP %0d) + integ %0d = %0d lies outside 0 to 2^32 - 1 and wraps modulo 2^32",
                     line - 1, freq_word, intended[31:0], freq_base, error, kp, integ, sum));
    end
  endtask

  // F-4: the record's timing against the continuous common phase
  task automatic check_common_phase();
    logic signed [15:0] position, timing, continuous, jump;
    int line;
    line = ++records_seen;
    if (line > lines) begin
      fail($sformatf("erratum F-4 check: record %0d beyond the %0d of the intent", line - 1, lines));
      return;
    end
    position = rec_data[55:40];
    timing = rec_data[39:24];
    continuous = field(line, 2);
    jump = timing - continuous;
    $display("BENCH %0t erratum F-4 record %0d: swept position %0d, position field %0d, timing %0d, continuous %0d",
             $time, line - 1, field(line, 0), position, timing, continuous);
    if (position !== 16'(field(line, 1))) begin
      fail($sformatf("erratum F-4 check: position %0d, the intent has %0d", position,
                     $signed(16'(field(line, 1)))));
    end
    if (timing !== continuous) begin
      fail($sformatf("erratum F-4: record %0d, position %0d (the phase difference across the crossing is past half a turn): timing %0d where the continuous common phase gives %0d, a jump of %0d (65536/W is %0d)",
                     line - 1, position, timing, continuous, jump, (65536 + windows / 2) / windows));
    end
  endtask

  // Watch the east port as the testbench does
  always @(posedge clk_core) begin
    if (loaded && gallego_ssw_tb.started && rst_core_n) begin
      if (rec_valid === 1'b1) begin
        last_timing = rec_data[39:24];
        if (is_f2() && trial >= 0 && trial < lines && !after_seen
            && rec_data[63:56] == field(trial + 1, 2)[7:0]) begin
          after_seen = 1'b1;
          $display("BENCH %0t erratum F-2 trial %0d: record of spiral %0d after the ring reset",
                   $time, trial, rec_data[63:56]);
          if (erratum == F2_CORE) begin
            fork
              expect_frequency(trial, rec_data[63:56]);
            join_none
          end
        end
        if (erratum == F4) check_common_phase();
      end
      if (freq_valid === 1'b1 && erratum == F3) check_frequency_word();
    end
  end

  // Close the last trial and count the checks once the case traffic is done
  initial begin
    realtime limit;
    #2;
    wait (gallego_ssw_tb.threads_done == 3);
    limit = $realtime + 30000.0;
    while ((gallego_ssw_tb.rec_index < gallego_ssw_tb.rec_expected
            || gallego_ssw_tb.freq_index < gallego_ssw_tb.freq_expected) && $realtime < limit) begin
      @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);
    if (is_f2()) begin
      close_trial();
      $display("BENCH erratum F-2 (%s side): %0d of %0d trials show the erratum",
               erratum == F2_SAMPLE ? "sample" : "core", trials_hit, lines);
    end
    if (loaded && erratum == F3 && words_seen != lines) begin
      fail($sformatf("erratum F-3 check: %0d frequency words of %0d", words_seen, lines));
    end
    if (loaded && erratum == F4 && records_seen != lines) begin
      fail($sformatf("erratum F-4 check: %0d records of %0d", records_seen, lines));
    end
  end

endmodule

// Bind the checks into the top-level testbench, which is used unchanged
bind gallego_ssw_tb gallego_ssw_errata errata (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .rst_ring_n (rst_ring_n),
  .rec_valid  (rec_valid),
  .rec_data   (rec_data),
  .freq_valid (freq_valid),
  .freq_word  (freq_word)
);
