// Errata checks on the top-level testbench

`include "gallego_ssw_tb.sv"

module gallego_ssw_errata (
  input logic        clk_smp,
  input logic        clk_core,
  input logic        clk_ring,
  input logic        rst_ring_n,
  input logic        smp_gate,
  input logic        smp_valid,
  input logic        core_clk_en,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        rec_valid,
  input logic [63:0] rec_data,
  input logic        freq_valid,
  input logic [31:0] freq_word
);

  localparam logic [7:0] F2_SAMPLE = 8'h20;
  localparam logic [7:0] F2_CORE   = 8'h21;
  localparam logic [7:0] RELOAD_SAMPLE = 8'h22;
  localparam logic [7:0] RELOAD_CORE   = 8'h23;
  localparam logic [7:0] F3        = 8'h30;
  localparam logic [7:0] F4        = 8'h40;
  localparam logic [7:0] F4_WEAK   = 8'h41;
  localparam int MAX_LINES = 1024;
  localparam int MAX_FORCED = 256;
  localparam int FIELDS = 8;

  // Intent of the run, eight 32-bit fields a line:
  //   F-2: close word or gate edges, held spiral, spiral after the reset, LOOP, ring phase
  //   F-2 reload: planned edges, set held, probe record, first record of the other set,
  //     and for the core the probe's and that record's frequency words
  //   F-3: model's word, FREQ_BASE, {e, KP, KI}, model's integrator
  //   F-4: case or swept position and the window phases, two a field, then lines
  //     of window magnitudes
  logic [255:0] intent [MAX_LINES];
  logic [95:0]  forced [MAX_FORCED];
  logic [7:0]   code = 8'h00;
  int           lines = 0;
  int           windows = 0;
  int           forced_count = 0;
  bit           loaded = 1'b0;

  task automatic fail(input string message);
    gallego_ssw_tb.fail(message);
  endtask

  function automatic logic [31:0] field(input int line, input int index);
    return intent[line][255 - 32 * index -: 32];
  endfunction

  function automatic logic [63:0] field64(input int line, input int index);
    return {field(line, index), field(line, index + 1)};
  endfunction

  // Load the intent and the words to force beside the case files
  initial begin
    string file;
    #1;
    file = {gallego_ssw_tb.case_dir, gallego_ssw_tb.test_name, "_intent.hex"};
    intent[0] = 'x;
    $readmemh(file, intent);
    if ($isunknown(intent[0])) begin
      fail($sformatf("no intent in %s", file));
    end else begin
      code = field(0, 0)[31:24];
      windows = int'(field(0, 0)[23:16]);
      lines = int'(field(0, 1));
      loaded = 1'b1;
      case (code)
        F2_SAMPLE: $display("BENCH errata run F-2 (sample side): %0d trials of an APPLY under a held crossing and a ring reset swept across the cycle that may take the set; each crossing after the reset must give its record",
                            lines);
        F2_CORE: $display("BENCH errata run F-2 (core side): %0d trials of a core APPLY seen while a record holds the take and the gate closes, then a ring reset; each record under LOOP must give its frequency word",
                          lines);
        RELOAD_SAMPLE: $display("BENCH errata run F-2 reload (sample side): %0d trials of an APPLY of the held set with clk_smp stopping on the edges around it, a ring reset and the other set written while stopped; after the restart the held set, then the other set once applied",
                            lines);
        RELOAD_CORE: $display("BENCH errata run F-2 reload (core side): %0d trials of an APPLY of the held core set with the gate closing on the edges around it, a ring reset and the other set written while gated; after the gate opens the held set, then the other set once applied",
                          lines);
        F3: $display("BENCH errata run F-3: %0d frequency words against FREQ_BASE + (e << KP) + integ held to 0 to 2^32 - 1, the integrator stopping while the word is held, computed in the check",
                     lines);
        F4, F4_WEAK: $display("BENCH errata run F-4%s: %0d records against the window differences unwrapped window to window with weak windows stepped over, computed in the check from the model's window phases and magnitudes",
                              code == F4_WEAK ? " (weak windows)" : "", lines / (1 + (windows + FIELDS - 1) / FIELDS));
        default: begin
          fail($sformatf("unknown run code %02x in %s", code, file));
          loaded = 1'b0;
        end
      endcase
    end
    file = {gallego_ssw_tb.case_dir, gallego_ssw_tb.test_name, "_force.hex"};
    forced[0] = 'x;
    $readmemh(file, forced);
    if ($isunknown(forced[0])) begin
      fail($sformatf("no words to force in %s", file));
    end else begin
      forced_count = int'(forced[0]);
      if (forced_count > 0) $display("BENCH %0d sample words forced", forced_count);
    end
  end

  // Force the sample words that the bench's synthesis cannot give, from 0.5 ns
  // after the bench drives them to 0.5 ns after the edge that takes them, so
  // that the bench's own drive of the next word stands. The force follows its
  // operand, so the value stays in a variable of its own until the release.
  logic [47:0] force_value = '0;
  int xing = -1;
  int word = 0;
  bit last_gate = 1'b0;
  int force_next = 1;
  bit forcing = 1'b0;

  always @(posedge clk_smp) begin
    #1.5;
    if (smp_valid === 1'b1) begin
      if (smp_gate === 1'b1 && !last_gate) begin
        xing++;
        word = 0;
      end else if (smp_gate === 1'b1) begin
        word++;
      end
      last_gate = smp_gate === 1'b1;
      if (force_next <= forced_count && smp_gate === 1'b1 && xing == int'(forced[force_next][95:80])
          && word == int'($signed(forced[force_next][79:64]))) begin
        force_value = forced[force_next][47:0];
        force gallego_ssw_tb.smp_data = force_value;
        forcing = 1'b1;
        force_next++;
      end
    end
  end

  always @(posedge clk_smp) begin
    if (forcing) begin
      #0.5;
      release gallego_ssw_tb.smp_data;
      forcing = 1'b0;
    end
  end

  // Edge counts at the pins, and the edge on which the ring raises an apply
  // request: the clk_ring edge after the one that takes byte 7 of the write
  int         smp_edges = 0;
  int         core_edges = 0;
  logic [7:0] frame [8];
  int         frame_bytes = 0;
  bit         request_next = 1'b0;
  logic [1:0] request_sets = '0;
  int         smp_at_request = 0;
  int         core_at_request = 0;
  bit         smp_requested = 1'b0;
  bit         core_requested = 1'b0;

  always @(posedge clk_smp) smp_edges++;
  always @(posedge clk_core) core_edges++;

  always @(posedge clk_ring) begin
    if (request_next) begin
      if (request_sets[0]) begin
        smp_at_request = smp_edges;
        smp_requested = 1'b1;
      end
      if (request_sets[1]) begin
        core_at_request = core_edges;
        core_requested = 1'b1;
      end
      request_next = 1'b0;
    end
    if (!rst_ring_n || ring_in_valid !== 1'b1) begin
      frame_bytes = 0;
    end else begin
      frame[frame_bytes] = ring_in_data;
      frame_bytes++;
      if (frame_bytes == 8) begin
        frame_bytes = 0;
        if (frame[0] == 8'h53 && frame[1][0] && {frame[3], frame[2]} == 16'h0002) begin
          request_next = 1'b1;
          request_sets = frame[4][1:0];
        end
      end
    end
  end

  // F-2: one trial a ring reset. The record of the crossing after the held one
  // must come, and under LOOP with its frequency word.
  int      trial = -1;
  bit      after_seen = 1'b0;
  realtime reset_at = 0.0;
  int      trials_hit = 0;

  function automatic bit is_f2();
    return loaded && (code == F2_SAMPLE || code == F2_CORE);
  endfunction

  task automatic close_trial();
    logic [7:0] spiral;
    if (trial < 0 || trial >= lines) return;
    spiral = field(trial + 1, 2);
    if (!after_seen) begin
      trials_hit++;
      fail($sformatf("F-2 (%s side): trial %0d, no record of spiral %0d after the ring reset at %0.3f ns; the %s domain must keep its set, or take the one written before the reset",
                     code == F2_SAMPLE ? "sample" : "core", trial, spiral, reset_at,
                     code == F2_SAMPLE ? "sample" : "core"));
    end
  endtask

  always @(negedge rst_ring_n) begin
    if (is_f2() && gallego_ssw_tb.started) begin
      close_trial();
      trial++;
      after_seen = 1'b0;
      reset_at = $realtime;
      if (trial < lines) begin
        if (code == F2_SAMPLE) begin
          $display("BENCH %0t F-2 trial %0d: ring reset under the held crossing of spiral %0d, whose last window closes on gate word %0d",
                   $time, trial, field(trial + 1, 1), field(trial + 1, 0));
        end else begin
          $display("BENCH %0t F-2 trial %0d: ring reset with the gate closed, held crossing of spiral %0d, gate first closed %0d clk_core edges after its start word",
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
    fail($sformatf("F-2 (core side): trial %0d, the record of spiral %0d after the ring reset at %0.3f ns has no frequency word; the core must keep LOOP of its set",
                   number, spiral, reset_at));
  endtask

  // F-2 reload: the edges on which the domain saw the request before its clock
  // stopped, then the records after the restart
  typedef enum int {WAIT_STOP, WAIT_PROBE, WAIT_OTHER} reload_state_t;
  reload_state_t reload_state = WAIT_STOP;
  int  reload_trial = -1;
  int  reload_edges = 0;
  int  reload_checked = 0;
  int  gate_last_edge = 0;
  bit  gate_closing = 1'b0;
  bit  probe_freq_due = 1'b0;
  logic [31:0] freq_due = '0;
  string reload_side = "";

  function automatic string set_name(input int line);
    return field(line, 1) == 0 ? "A" : "B";
  endfunction

  task automatic reload_stopped(input int edges);
    reload_trial++;
    reload_edges = edges;
    reload_state = WAIT_PROBE;
    if (reload_trial >= lines) begin
      fail($sformatf("F-2 reload check: stop %0d beyond the %0d trials of the intent", reload_trial,
                     lines));
      return;
    end
    $display("BENCH %0t F-2 reload trial %0d: set %s held, request seen by %0d %s edge%s before %s",
             $time, reload_trial, set_name(reload_trial + 1), edges, reload_side,
             edges == 1 ? "" : "s", code == RELOAD_SAMPLE ? "the clock stopped" : "the gate closed");
    if (edges != int'(field(reload_trial + 1, 0))) begin
      fail($sformatf("F-2 reload check: trial %0d, request seen by %0d edges before the clock stopped, the case plans %0d",
                     reload_trial, edges, field(reload_trial + 1, 0)));
    end
  endtask

  task automatic reload_record();
    int line;
    logic [63:0] wanted;
    line = reload_trial + 1;
    if (reload_state == WAIT_PROBE) begin
      wanted = field64(line, 2);
      if (rec_data !== wanted) begin
        fail($sformatf("F-2 reload (%s side): trial %0d, set %s held with the request seen by %0d edge%s before the clock stopped: the first record after the restart is %016x, not %016x under set %s; the domain must hold set %s, taken again or kept, until the other set's APPLY",
                       code == RELOAD_SAMPLE ? "sample" : "core", reload_trial, set_name(line),
                       reload_edges, reload_edges == 1 ? "" : "s", rec_data, wanted, set_name(line),
                       set_name(line)));
      end
      if (code == RELOAD_CORE) begin
        probe_freq_due = 1'b1;
        freq_due = field(line, 4);
      end
      reload_state = WAIT_OTHER;
    end else if (reload_state == WAIT_OTHER) begin
      wanted = code == RELOAD_SAMPLE ? field64(line, 4) : field64(line, 5);
      if (rec_data !== wanted) begin
        fail($sformatf("F-2 reload (%s side): trial %0d, the first record after the other set's APPLY is %016x, not %016x",
                       code == RELOAD_SAMPLE ? "sample" : "core", reload_trial, rec_data, wanted));
      end
      if (code == RELOAD_CORE) begin
        probe_freq_due = 1'b1;
        freq_due = field(line, 7);
      end
      reload_checked++;
      reload_state = WAIT_STOP;
    end
  endtask

  always @(negedge gallego_ssw_tb.smp_run) begin
    if (loaded && code == RELOAD_SAMPLE && gallego_ssw_tb.started) begin
      reload_side = "clk_smp";
      reload_stopped(smp_requested ? smp_edges - smp_at_request : 0);
    end
  end

  // The gate holds the core clock from the third clk_core edge after core_clk_en falls
  always @(negedge core_clk_en) begin
    if (loaded && code == RELOAD_CORE && gallego_ssw_tb.started) begin
      gate_closing = 1'b1;
      repeat (3) @(posedge clk_core);
      #0.1;
      gate_last_edge = core_edges;
      gate_closing = 1'b0;
    end
  end

  always @(posedge core_clk_en) begin
    if (loaded && code == RELOAD_CORE && gallego_ssw_tb.started && !gate_closing) begin
      reload_side = "clk_core";
      reload_stopped(core_requested && gate_last_edge > core_at_request
                     ? gate_last_edge - core_at_request : 0);
    end
  end

  // F-3: the check's own integrator, from the timing field at the pins
  longint integ = 0;
  int     words_seen = 0;
  int     records_seen = 0;
  logic signed [15:0] last_timing = '0;

  always @(negedge gallego_ssw_tb.rst_core_n) integ = 0;

  task automatic check_frequency_word();
    int line;
    logic [31:0] freq_base;
    int kp, ki;
    logic signed [15:0] error;
    longint candidate, sum, intended;
    line = ++words_seen;
    if (line > lines) begin
      fail($sformatf("F-3 check: frequency word %0d beyond the %0d of the intent", line - 1, lines));
      return;
    end
    freq_base = field(line, 1);
    error = field(line, 2) >> 16;
    kp = int'(field(line, 2) >> 8) & 15;
    ki = int'(field(line, 2)) & 15;
    if (error !== last_timing) begin
      fail($sformatf("F-3 check: record timing %0d, the intent has %0d", last_timing, error));
    end

    // Saturate the candidate, clamp the sum, and hold the integrator on a push further out
    candidate = integ + (longint'(error) <<< ki);
    if (candidate > 64'sh7fff_ffff) candidate = 64'sh7fff_ffff;
    if (candidate < -64'sh8000_0000) candidate = -64'sh8000_0000;
    sum = longint'(freq_base) + (longint'(error) <<< kp) + candidate;
    intended = sum;
    if (sum > 64'sh0_ffff_ffff) begin
      intended = 64'sh0_ffff_ffff;
      if (error <= 0) integ = candidate;
    end else if (sum < 0) begin
      intended = 0;
      if (error >= 0) integ = candidate;
    end else begin
      integ = candidate;
    end
    if (intended[31:0] !== field(line, 0) || integ !== longint'($signed(field(line, 3)))) begin
      fail($sformatf("F-3 check: the rule gives word %08x and integ %0d, the model %08x and %0d",
                     intended[31:0], integ, field(line, 0), $signed(field(line, 3))));
    end
    $display("BENCH %0t F-3 word %0d: e %0d, FREQ_BASE %08x, KP %0d, KI %0d, sum %0d, integ %0d, freq_word %08x, held sum %08x",
             $time, line - 1, error, freq_base, kp, ki, sum, integ, freq_word, intended[31:0]);
    if (freq_word !== intended[31:0]) begin
      fail($sformatf("F-3: frequency word %0d is %08x where the held sum gives %08x; FREQ_BASE %08x + (e %0d << KP %0d) + integ = %0d must be held to 0 to 2^32 - 1",
                     line - 1, freq_word, intended[31:0], freq_base, error, kp, sum));
    end
  endtask

  // F-4: the record against the window differences unwrapped window to window
  task automatic check_common_phase();
    int line, stride, reference;
    logic [15:0] phases [32];
    logic [31:0] mags [32];
    longint chain [32];
    longint total, scaled;
    logic [15:0] common;
    logic signed [15:0] position, timing, want_position, want_timing;
    logic [15:0] amplitude, want_amplitude;
    logic [31:0] smallest;
    int ratio;
    stride = 1 + (windows + FIELDS - 1) / FIELDS;
    line = 1 + records_seen * stride;
    records_seen++;
    if (line + stride - 1 > lines) begin
      fail($sformatf("F-4 check: record %0d beyond the intent", records_seen - 1));
      return;
    end
    for (int i = 0; i < windows; i++) begin
      phases[i] = field(line, 1 + i / 2) >> (16 * (i % 2));
      mags[i] = field(line + 1 + i / FIELDS, i % FIELDS);
    end

    // Chain the differences, stepping over a window below a quarter of the last one taken
    chain[0] = 0;
    reference = 0;
    total = 0;
    smallest = mags[0];
    for (int i = 1; i < windows; i++) begin
      chain[i] = chain[reference] + longint'($signed(phases[i] - phases[reference]));
      total += chain[i];
      if (mags[i] >= (mags[reference] >> 2)) reference = i;
      if (mags[i] < smallest) smallest = mags[i];
    end
    ratio = (65536 + windows / 2) / windows;
    scaled = (total * ratio) >>> 16;
    common = phases[0] + 16'(scaled);
    want_position = 16'(chain[windows - 1]);
    want_timing = common;
    want_amplitude = (smallest >> 8) > 32'd65535 ? 16'hffff : 16'(smallest >> 8);
    position = rec_data[55:40];
    timing = rec_data[39:24];
    amplitude = rec_data[23:8];
    $display("BENCH %0t F-4 record %0d (%s %0d): position %0d, timing %0d, unwrapped chain %0d to %0d, D %0d, timing %0d",
             $time, records_seen - 1, code == F4_WEAK ? "case" : "swept position", field(line, 0),
             position, timing, chain[1], chain[windows - 1], total, want_timing);
    if (position !== want_position || amplitude !== want_amplitude) begin
      fail($sformatf("F-4 check: record %0d, position %0d and amplitude %0d, the chain gives %0d and %0d",
                     records_seen - 1, position, amplitude, want_position, want_amplitude));
    end
    if (timing !== want_timing) begin
      fail($sformatf("F-4: record %0d (%s %0d), position %0d: timing %0d where the window differences unwrapped window to window give %0d (D %0d), %0d off",
                     records_seen - 1, code == F4_WEAK ? "case" : "swept position", field(line, 0),
                     position, timing, want_timing, total, timing - want_timing));
    end
  endtask

  // Watch the east port as the testbench does
  always @(posedge clk_core) begin
    if (loaded && gallego_ssw_tb.started && gallego_ssw_tb.rst_core_n) begin
      if (rec_valid === 1'b1) begin
        last_timing = rec_data[39:24];
        if (is_f2() && trial >= 0 && trial < lines && !after_seen
            && rec_data[63:56] == field(trial + 1, 2)[7:0]) begin
          after_seen = 1'b1;
          $display("BENCH %0t F-2 trial %0d: record of spiral %0d after the ring reset", $time,
                   trial, rec_data[63:56]);
          if (code == F2_CORE) begin
            fork
              expect_frequency(trial, rec_data[63:56]);
            join_none
          end
        end
        if ((code == RELOAD_SAMPLE || code == RELOAD_CORE) && reload_state != WAIT_STOP) reload_record();
        if (code == F4 || code == F4_WEAK) check_common_phase();
      end
      if (freq_valid === 1'b1) begin
        if (code == F3) check_frequency_word();
        if (code == RELOAD_CORE && probe_freq_due) begin
          if (freq_word !== freq_due) begin
            fail($sformatf("F-2 reload (core side): trial %0d, frequency word %08x after the %s record, not %08x",
                           reload_trial, freq_word,
                           reload_state == WAIT_OTHER ? "probe's" : "other set's", freq_due));
          end
          probe_freq_due = 1'b0;
        end
      end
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
      $display("BENCH F-2 (%s side): %0d of %0d trials lost the record or word after the reset",
               code == F2_SAMPLE ? "sample" : "core", trials_hit, lines);
    end
    if (loaded && (code == RELOAD_SAMPLE || code == RELOAD_CORE)) begin
      $display("BENCH F-2 reload: %0d of %0d trials checked", reload_checked, lines);
      if (reload_checked != lines || reload_trial != lines - 1) begin
        fail($sformatf("F-2 reload check: %0d trials checked and %0d stops, of %0d", reload_checked,
                       reload_trial + 1, lines));
      end
    end
    if (loaded && code == F3 && words_seen != lines) begin
      fail($sformatf("F-3 check: %0d frequency words of %0d", words_seen, lines));
    end
    if (loaded && (code == F4 || code == F4_WEAK)
        && records_seen * (1 + (windows + FIELDS - 1) / FIELDS) != lines) begin
      fail($sformatf("F-4 check: %0d records, the intent has %0d lines", records_seen, lines));
    end
    if (loaded && force_next != forced_count + 1) begin
      fail($sformatf("force check: %0d of %0d sample words forced", force_next - 1, forced_count));
    end
  end

endmodule

// Bind the checks into the top-level testbench, which is used unchanged
bind gallego_ssw_tb gallego_ssw_errata errata (
  .clk_smp       (clk_smp),
  .clk_core      (clk_core),
  .clk_ring      (clk_ring),
  .rst_ring_n    (rst_ring_n),
  .smp_gate      (smp_gate),
  .smp_valid     (smp_valid),
  .core_clk_en   (core_clk_en),
  .ring_in_valid (ring_in_valid),
  .ring_in_data  (ring_in_data),
  .rec_valid     (rec_valid),
  .rec_data      (rec_data),
  .freq_valid    (freq_valid),
  .freq_word     (freq_word)
);
