// Gallego-SSW top-level testbench

`timescale 1ns/1ps

/* verilator lint_off ZERODLY */

module gallego_ssw_tb;

  `include "ssw_ops.svh"

  localparam int MAX_OPS     = 32768;
  localparam int MAX_DESCS   = 8192;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_EVENTS  = 4096;
  localparam real RING_PERIOD = 40.0;
  localparam int  CORE_READY_EDGE = 262;

  // Stop-restart run: least stops and gates, most clk_core cycles
  localparam int  STOP_RESTART_STOPS = 200;
  localparam int  STOP_RESTART_GATES = 50;
  localparam int  STOP_RESTART_CYCLES = 50000;

  // Clocks and pins
  logic        clk_smp = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic [47:0] smp_data = '0;
  logic        smp_gate = 1'b0;
  logic        smp_valid = 1'b0;
  logic        stop_req = 1'b0;
  logic        stop_ack;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        freq_valid;
  logic [31:0] freq_word;
  logic        core_clk_en = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gallego_ssw dut (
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

  // Run selection
  string test_name;
  string grade;
  string case_dir;
  logic [31:0] set_periods [2];
  real   smp_period = 7.518;
  real   core_period = 7.518;
  real   period_arg;
  int    watchdog_us = 3000;
  int    num_windows;
  int    case_windows;

  // Case files
  logic [63:0]  ops_smp  [MAX_OPS];
  logic [63:0]  ops_core [MAX_OPS];
  logic [63:0]  ops_ring [MAX_OPS];
  logic [255:0] descs    [MAX_DESCS];
  logic [67:0]  exp_rec  [MAX_RECORDS];
  logic [31:0]  exp_freq [MAX_RECORDS];
  logic [7:0]   cos_table [256];

  int errors = 0;
  bit trace = 1'b0;
  bit events [MAX_EVENTS];
  bit smp_run = 1'b1;
  bit core_run = 1'b1;
  int threads_done = 0;
  bit started = 1'b0;
  bit smp_held = 1'b0;

  // Case the ring thread is in, named in every failure
  string case_note = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t %s%s", $time, message, case_note);
    end
    if (errors == 30) begin
      $display("BENCH FAIL too many errors");
      $finish(0);
    end
  endtask

  // Clock generators. They stop after a pass so that the run ends without $finish
  // and BENCH PASS stays the last line the bench prints.
  bit bench_done = 1'b0;

  always begin
    #(smp_period / 2.0) clk_smp = smp_run;
    #(smp_period / 2.0) clk_smp = 1'b0;
    if (bench_done) wait (1'b0);
  end

  always begin
    #(core_period / 2.0) clk_core = core_run;
    #(core_period / 2.0) clk_core = 1'b0;
    if (bench_done) wait (1'b0);
  end

  // A ring alignment may lengthen one low phase of clk_ring (ring_stretch ns)
  real ring_stretch = 0.0;

  always begin
    #(RING_PERIOD / 2.0) clk_ring = 1'b1;
    #(RING_PERIOD / 2.0) clk_ring = 1'b0;
    if (ring_stretch > 0.0) begin
      #(ring_stretch);
      ring_stretch = 0.0;
    end
    if (bench_done) wait (1'b0);
  end

  // Record and frequency checks
  int          rec_index = 0;
  int          freq_index = 0;
  int          rec_expected = 0;
  int          freq_expected = 0;
  int          freq_owed = 0;
  logic [63:0] rec_last = '0;
  bit          rec_last_known = 1'b0;
  logic [31:0] freq_last = '0;
  logic [3:0]  rec_history = '0;
  int          core_quiet = 0;
  int          core_gated_edges = 0;
  int          core_reset_edges = 0;
  real         latency_stamp [$];
  real         latency_bound [$];
  real         latency_max = 0.0;
  real         latency_bound_min = 1.0e9;
  int          latency_count = 0;
  real         zone_latency [int];
  bit          latency_on = 1'b0;
  int          rec_compared = 0;
  int          rec_skipped = 0;
  int          rec_repeated = 0;
  int          rec_lost = 0;
  logic [63:0] rec_previous = '0;
  bit          rec_previous_known = 1'b0;

  always @(posedge clk_core) begin
    if (started) begin
      if ($isunknown(rec_valid) || $isunknown(freq_valid)) begin
        fail("rec_valid or freq_valid unknown");
      end
      if ($isunknown(freq_word)) begin
        fail("freq_word unknown");
      end
      if (!rst_core_n) begin
        core_reset_edges = 0;
      end else if (core_reset_edges < 8) begin
        core_reset_edges++;
      end
      if (!rst_core_n || core_reset_edges < 4) begin
        if (rec_valid === 1'b1 || freq_valid === 1'b1) begin
          fail("rec_valid or freq_valid during core reset");
        end
        if (freq_word !== 32'h0) begin
          fail($sformatf("freq_word %08x during core reset", freq_word));
        end
        rec_last = rec_data;
        rec_last_known = !$isunknown(rec_data);
        freq_last = 32'h0;
        rec_history = '0;
        freq_owed = 0;
      end else begin
        if (rec_valid === 1'b1) begin
          if ($isunknown(rec_data)) begin
            fail("rec_data unknown with rec_valid");
          end
          // Skip optional records that did not come
          while (rec_index < rec_expected && exp_rec[rec_index][65]
                 && rec_data !== exp_rec[rec_index][63:0]) begin
            $display("BENCH %0t optional record %0d did not come", $time, rec_index);
            rec_index++;
            rec_skipped++;
            if (latency_stamp.size() > 0) begin
              void'(latency_stamp.pop_front());
              void'(latency_bound.pop_front());
            end
          end
          if (rec_index >= rec_expected) begin
            fail($sformatf("extra record %016x", rec_data));
          end else begin
            rec_compared++;
            if (rec_data !== exp_rec[rec_index][63:0]) begin
              fail($sformatf("record %0d: got %016x expected %016x", rec_index, rec_data,
                             exp_rec[rec_index][63:0]));
            end
            if (exp_rec[rec_index][64]) begin
              freq_owed++;
            end
          end
          rec_index++;
          if (latency_stamp.size() == 0) begin
            fail("record without a crossing stamp");
          end else begin
            real latency;
            real bound;
            latency = $realtime - latency_stamp.pop_front();
            bound = latency_bound.pop_front();
            if (latency_on) begin
              latency_count++;
              if (latency > latency_max) latency_max = latency;
              if (!zone_latency.exists(int'(bound)) || latency > zone_latency[int'(bound)]) begin
                zone_latency[int'(bound)] = latency;
              end
              if (bound < latency_bound_min) latency_bound_min = bound;
              if (latency > bound) begin
                fail($sformatf("record %0d latency %0.3f ns over bound %0.3f ns", rec_index - 1,
                               latency, bound));
              end
            end
          end
          if (rec_previous_known && rec_data === rec_previous) rec_repeated++;
          rec_previous = rec_data;
          rec_previous_known = 1'b1;
          rec_last = rec_data;
          rec_last_known = 1'b1;
          if (rec_index % 256 == 0) begin
            $display("BENCH %0t %0d records", $time, rec_index);
          end
        end else if (rec_last_known && rec_data !== rec_last) begin
          fail($sformatf("rec_data changed without rec_valid: %016x to %016x", rec_last, rec_data));
          rec_last = rec_data;
        end else if (!rec_last_known) begin
          rec_last = rec_data;
          rec_last_known = !$isunknown(rec_data);
        end

        if (freq_valid === 1'b1) begin
          if (freq_owed == 0) begin
            fail($sformatf("freq_valid without a record under LOOP, freq_word %08x", freq_word));
          end else begin
            freq_owed--;
          end
          if (freq_index >= freq_expected) begin
            fail($sformatf("extra frequency word %08x", freq_word));
          end else if (freq_word !== exp_freq[freq_index]) begin
            fail($sformatf("frequency word %0d: got %08x expected %08x", freq_index, freq_word,
                           exp_freq[freq_index]));
          end
          freq_index++;
          freq_last = freq_word;
          if (core_quiet >= 12 && !rec_history[1]) begin
            fail("freq_valid not two cycles after its record");
          end
        end else begin
          if (freq_word !== freq_last) begin
            fail($sformatf("freq_word changed without freq_valid: %08x to %08x", freq_last,
                           freq_word));
            freq_last = freq_word;
          end
          if (core_quiet >= 12 && rec_history[1]) begin
            fail("no freq_valid two cycles after a record under LOOP");
          end
        end
      end
      rec_history = {rec_history[2:0], rec_valid === 1'b1 && rec_index > 0
                     && rec_index <= rec_expected && exp_rec[rec_index - 1][64]};
      if (core_gated_edges >= 8 && (rec_valid !== 1'b0 || freq_valid !== 1'b0)) begin
        fail("rec_valid or freq_valid while clk_core is gated");
      end
      if (core_clk_en) begin
        if (core_quiet < 100) core_quiet++;
        core_gated_edges = 0;
      end else begin
        core_quiet = 0;
        if (core_gated_edges < 100) core_gated_edges++;
      end
    end
  end

  // Sample rate
  longint smp_edges = 0;
  longint smp_valid_edges = 0;

  always @(posedge clk_smp) begin
    if (started && rst_smp_n) begin
      smp_edges++;
      if (smp_valid === 1'b1) smp_valid_edges++;
    end
  end

  // Stop acknowledge checks
  int smp_edges_since_req = 100;
  int smp_edges_since_reset = 100;
  bit req_seen_level = 1'b0;
  bit ack_risen = 1'b0;

  always @(posedge clk_smp) begin
    if (started) begin
      if ($isunknown(stop_ack)) begin
        fail("stop_ack unknown");
      end
      if (!rst_smp_n) begin
        smp_edges_since_reset = 0;
        if (stop_ack !== 1'b1) fail("stop_ack low during sample reset");
      end else if (smp_edges_since_reset < 100) begin
        smp_edges_since_reset++;
      end
      if (stop_req != req_seen_level) begin
        req_seen_level = stop_req;
        smp_edges_since_req = 0;
        if (stop_req) ack_risen = stop_ack;
      end
      if (smp_edges_since_req < 100) smp_edges_since_req++;
      if (rst_smp_n && smp_edges_since_reset >= 2) begin
        if (stop_req) begin
          if (ack_risen && stop_ack !== 1'b1) begin
            fail("stop_ack fell while stop_req is held");
          end
          if (!ack_risen && smp_edges_since_req <= 2 && stop_ack === 1'b1
              && smp_edges_since_reset > 8) begin
            fail("stop_ack rose before the request was synchronized");
          end
          if (stop_ack === 1'b1) ack_risen = 1'b1;
        end else begin
          if (smp_edges_since_req <= 3 && smp_edges_since_reset > 8 && stop_ack !== 1'b1) begin
            fail($sformatf("stop_ack fell %0d edges after stop_req fell", smp_edges_since_req));
          end
          if (smp_edges_since_req >= 4 && smp_edges_since_reset > 8 && stop_ack !== 1'b0) begin
            fail($sformatf("stop_ack still high %0d edges after stop_req fell",
                           smp_edges_since_req));
          end
          ack_risen = 1'b0;
        end
      end
    end
  end

  // Stop acknowledge after a sample reset. Edge 1 is the first clk_smp edge
  // that takes rst_smp_n high; with stop_req low, stop_ack falls on edge 5, or
  // on edge 3 in test mode. A release that lands on a clk_smp edge is skipped,
  // because the bench and the design may take it on different edges.
  int  release_edges = 100;
  bit  release_quiet = 1'b0;
  real release_time = 0.0;
  real smp_edge_time = -100.0;

  always @(posedge rst_smp_n) begin
    release_time = $realtime;
    release_edges = 0;
    release_quiet = 1'b1;
  end

  always @(posedge clk_smp) begin
    if (started) begin
      if (!rst_smp_n) begin
        release_edges = 0;
        release_quiet = 1'b1;
      end else if (release_edges < 100) begin
        release_edges++;
        if (stop_req) release_quiet = 1'b0;
        if (release_edges == 1 && ($realtime - release_time < 0.01
                                   || release_time - smp_edge_time < 0.01)) begin
          release_quiet = 1'b0;
        end
        if (release_quiet && release_edges <= (test_mode ? 4 : 6)
            && stop_ack !== (release_edges <= (test_mode ? 3 : 5))) begin
          fail($sformatf("stop_ack %b before edge %0d after the sample reset", stop_ack,
                         release_edges));
        end
      end
    end
    smp_edge_time = $realtime;
  end

  // Run figures
  longint core_cycles = 0;
  int     smp_stops = 0;
  int     core_gates = 0;
  longint stops_cycle [int];
  longint gates_cycle [int];

  always @(posedge clk_core) if (started && !bench_done) core_cycles++;

  real core_edge_time = 0.0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(negedge core_clk_en) begin
    if (started) begin
      core_gates++;
      gates_cycle[core_gates] = core_cycles;
    end
  end

  always @(smp_run) begin
    if (started && !smp_run) begin
      smp_stops++;
      stops_cycle[smp_stops] = core_cycles;
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_edges = 0;
    #1;
    if (started && freq_word !== 32'h0) fail("freq_word not 0 after core reset asserted");
    if (started && (rec_valid !== 1'b0 || freq_valid !== 1'b0)) begin
      fail("rec_valid or freq_valid not 0 after core reset asserted");
    end
    rec_last = rec_data;
    freq_last = 32'h0;
  end

  always @(negedge rst_smp_n) begin
    smp_edges_since_reset = 0;
    #1;
    if (started && stop_ack !== 1'b1) fail("stop_ack not 1 after sample reset asserted");
  end

  // Ring monitor
  typedef struct {
    logic [7:0] bytes [8];
  } frame_t;

  frame_t     resp_q [$];
  logic [7:0] in_bytes [8];
  int         in_count = 0;
  logic [7:0] sched_data [64];
  bit         sched_valid [64];
  int         ring_edge = 0;
  logic [7:0] out_bytes [8];
  int         out_count = 0;

  always @(posedge clk_ring) begin
    int slot;
    ring_edge++;
    slot = ring_edge % 64;
    if (started) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (!rst_smp_n && stop_ack !== 1'b1) fail("stop_ack not 1 during sample reset");
    end
    if (!rst_ring_n) begin
      for (int i = 0; i < 64; i++) sched_valid[i] = 1'b0;
      in_count = 0;
      out_count = 0;
      if (started && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
        fail("ring output active during ring reset");
      end
    end else begin
      // Output side
      if (sched_valid[slot]) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring byte %0d missing", out_count));
        end
        out_bytes[out_count] = ring_out_data;
        out_count++;
        sched_valid[slot] = 1'b0;
        if (out_count == 8) begin
          frame_t response;
          logic [7:0] request [8];
          out_count = 0;
          for (int k = 0; k < 8; k++) begin
            response.bytes[k] = out_bytes[k];
            request[k] = sched_data[(slot + 64 - 7 + k) % 64];
          end
          check_frame(request, response);
          resp_q.push_back(response);
        end
      end else if (started && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
        fail($sformatf("ring output %0b/%02x between frames", ring_out_valid, ring_out_data));
      end

      // Input side
      if (ring_in_valid) begin
        in_bytes[in_count] = ring_in_data;
        in_count++;
        if (in_count == 8) begin
          for (int k = 0; k < 8; k++) begin
            int due;
            due = (ring_edge - 7 + k + 11) % 64;
            sched_valid[due] = 1'b1;
            sched_data[due] = in_bytes[k];
          end
          in_count = 0;
        end
      end else begin
        in_count = 0;
      end
    end
  end

  task automatic check_frame(input logic [7:0] request [8], input frame_t response);
    if (request[0] != 8'h53) begin
      for (int k = 0; k < 8; k++) begin
        if (response.bytes[k] !== request[k]) begin
          fail($sformatf("passed frame byte %0d: got %02x sent %02x", k, response.bytes[k],
                         request[k]));
        end
      end
    end else begin
      logic [3:0] status;
      status = response.bytes[1][7:4];
      if (response.bytes[0] !== request[0] || response.bytes[2] !== request[2]
          || response.bytes[3] !== request[3] || response.bytes[1][3:0] !== request[1][3:0]) begin
        fail($sformatf("answered frame header changed: %02x %02x %02x %02x", response.bytes[0],
                       response.bytes[1], response.bytes[2], response.bytes[3]));
      end
      if (status != ST_DONE && status != ST_BUSY && status != ST_ERROR) begin
        fail($sformatf("ring status %0d", status));
      end
      for (int k = 4; k < 8; k++) begin
        if (request[1][0] && response.bytes[k] !== request[k]) begin
          fail($sformatf("write data byte %0d changed", k));
        end
        if (!request[1][0] && status != ST_DONE && response.bytes[k] !== 8'h00) begin
          fail($sformatf("read answered %0d carries data", status));
        end
      end
    end
  endtask

  // Ring driver
  task automatic ring_slot(input logic valid, input logic [7:0] data);
    @(posedge clk_ring);
    #(RING_PERIOD / 2.0);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_send(input logic [7:0] bytes [8], input int count, input bit gap);
    for (int k = 0; k < count; k++) begin
      ring_slot(1'b1, bytes[k]);
    end
    if (gap) ring_slot(1'b0, 8'h00);
  endtask

  task automatic ring_frame(input logic [7:0] node, input logic [15:0] address, input bit write,
                            input logic [2:0] passbits, input logic [31:0] data,
                            output logic [3:0] status, output logic [31:0] result);
    logic [7:0] bytes [8];
    frame_t response;
    int wait_edges;
    bytes[0] = node;
    bytes[1] = {4'h0, passbits, write};
    bytes[2] = address[7:0];
    bytes[3] = address[15:8];
    bytes[4] = data[7:0];
    bytes[5] = data[15:8];
    bytes[6] = data[23:16];
    bytes[7] = data[31:24];
    resp_q.delete();
    ring_send(bytes, 8, 1'b1);
    wait_edges = 0;
    while (resp_q.size() == 0) begin
      @(posedge clk_ring);
      wait_edges++;
      if (wait_edges > 20) begin
        fail($sformatf("no answer to frame %02x %04x", node, address));
        status = 4'hF;
        result = 32'h0;
        return;
      end
    end
    response = resp_q.pop_front();
    status = response.bytes[1][7:4];
    result = {response.bytes[7], response.bytes[6], response.bytes[5], response.bytes[4]};
  endtask

  task automatic ring_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                             input logic [7:0] flags, output logic [31:0] result);
    logic [3:0] status;
    int tries;
    tries = 0;
    forever begin
      ring_frame(8'h53, address, write, 3'b000, data, status, result);
      tries++;
      if (tries == 1 && flags[5] && status != ST_BUSY) begin
        fail($sformatf("first answer to %s %04x was %0d, not busy", write ? "write" : "read",
                       address, status));
      end
      if (status == ST_BUSY && flags[4]) begin
        if (tries > 4000) begin
          fail($sformatf("access %04x never completed", address));
          return;
        end
        continue;
      end
      break;
    end
    if (status != flags[3:0]) begin
      fail($sformatf("%s %04x answered %0d, expected %0d", write ? "write" : "read", address,
                     status, flags[3:0]));
    end
  endtask

  // Sample synthesis
  logic [255:0] cur_desc;
  logic [31:0]  lfsr;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [5:0] synth_sample(input logic [255:0] desc, input int n,
                                              input logic [31:0] rnd);
    int mark0, spacing, marks, sync_amp, burst_amp, noise_bits;
    logic [23:0] theta, fstep, phase;
    logic [15:0] pattern;
    logic [31:0] jitter;
    int base, noise, x;
    bit hit;
    mark0 = int'($signed(desc[79:64]));
    spacing = int'(desc[95:80]);
    marks = int'(desc[103:96]);
    sync_amp = int'(desc[111:104]);
    burst_amp = int'(desc[119:112]);
    noise_bits = int'(desc[123:120]);
    theta = desc[151:128];
    fstep = desc[183:160];
    pattern = desc[223:208];
    jitter = desc[255:224];
    base = 0;
    hit = 1'b0;
    for (int i = 0; i < marks; i++) begin
      int position;
      position = mark0 + i * spacing + int'((jitter >> (2 * (i % 16))) & 32'h3);
      if (!hit && n >= position - 15 && n <= position) begin
        base = pattern[n - position + 15] ? sync_amp : -sync_amp;
        hit = 1'b1;
      end
    end
    if (!hit && n >= 0) begin
      longint product;
      product = longint'(n) * longint'(fstep);
      phase = theta + product[23:0];
      base = (burst_amp * int'($signed(cos_table[phase[23:16]]))) >>> 7;
    end
    noise = 0;
    if (noise_bits != 0) begin
      noise = int'(rnd & ((32'h1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
    end
    x = base + noise;
    if (x > 31) x = 31;
    if (x < -32) x = -32;
    return x[5:0];
  endfunction

  // Sample driver
  bit   stamp_pending = 1'b0;
  real  stamp_bound = 0.0;

  task automatic drive_word(input logic [47:0] data, input logic gate, input logic valid,
                            input bit stamp);
    @(posedge clk_smp);
    if (stamp_pending) begin
      latency_stamp.push_back($realtime);
      latency_bound.push_back(stamp_bound);
      stamp_pending = 1'b0;
    end
    #1;
    smp_data = data;
    smp_gate = gate;
    smp_valid = valid;
    if (stamp) begin
      stamp_pending = 1'b1;
      stamp_bound = 10.0 * smp_period + 5.0 * num_windows * core_period;
    end
  endtask

  function automatic logic [47:0] random_word();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[47:0];
  endfunction

  task automatic drive_idle();
    drive_word(random_word(), 1'b0, 1'b1, 1'b0);
  endtask

  task automatic drive_hole();
    drive_word(random_word(), 1'($urandom), 1'b0, 1'b0);
  endtask

  task automatic smp_wait_event(input int id);
    while (!events[id]) begin
      if (smp_run) drive_idle();
      else #1;
    end
  endtask

  task automatic stop_begin(input int stopped_ns, input bit pulse, input int reset_ns);
    int count;
    @(posedge clk_smp);
    #1 stop_req = 1'b1;
    count = 0;
    while (stop_ack !== 1'b1) begin
      drive_idle();
      count++;
      if (count > 200) begin
        fail("stop_ack did not rise");
        break;
      end
    end
    @(posedge clk_smp);
    #1 smp_run = 1'b0;
    if (pulse) begin
      #(stopped_ns / 2);
      rst_smp_n = 1'b0;
      #(reset_ns);
      rst_smp_n = 1'b1;
      #(stopped_ns / 2);
    end else begin
      #(stopped_ns);
    end
  endtask

  task automatic stop_end();
    int count;
    smp_run = 1'b1;
    repeat (4) drive_idle();
    @(posedge clk_smp);
    #1 stop_req = 1'b0;
    count = 0;
    while (stop_ack !== 1'b0) begin
      drive_idle();
      count++;
      if (count > 20) begin
        fail("stop_ack did not fall");
        break;
      end
    end
  endtask

  task automatic send_crossing(input int index, input logic [7:0] flags, input int event_word,
                               input int event_id, input logic [63:0] arg);
    logic [255:0] desc;
    int gap, gate_words, hole, close_word, valid_count;
    bit expect_record;
    desc = descs[index];
    gap = int'(desc[47:32]);
    gate_words = int'(desc[63:48]);
    expect_record = desc[124];
    hole = int'(desc[159:152]);
    close_word = int'(desc[207:192]);
    lfsr = desc[31:0];
    valid_count = 0;
    for (int word = -gap; word < gate_words; word++) begin
      logic [47:0] data;
      if (word == event_word) begin
        if (flags[0]) events[event_id] = 1'b1;
        if (flags[1]) begin
          // Abort the crossing with a stop that starts on this word
          stop_begin(int'(arg[31:0]), arg[48], int'(arg[47:32]));
          stop_end();
          return;
        end
      end
      for (int j = 0; j < 8; j++) begin
        lfsr = xorshift(lfsr);
        data[6*j +: 6] = synth_sample(desc, 8 * word + j, lfsr);
      end
      if (hole != 0 && valid_count == hole) begin
        drive_hole();
        valid_count = 0;
      end
      drive_word(data, word >= 0, 1'b1, expect_record && word == close_word);
      valid_count++;
    end
  endtask

  // Resets and clock control shared by the threads
  task automatic align_to(input int clock, input int phase_ps);
    case (clock)
      1: @(posedge clk_smp);
      2: @(posedge clk_core);
      3: @(posedge clk_ring);
      default: ;
    endcase
    if (clock != 0) #(phase_ps * 0.001);
  endtask

  task automatic do_reset(input logic [7:0] domain, input logic [15:0] level,
                          input logic [31:0] arg);
    align_to(int'(arg[31:28]), int'(arg[27:0]));
    case (domain)
      8'd0: rst_smp_n = level[0];
      8'd1: rst_core_n = level[0];
      default: rst_ring_n = level[0];
    endcase
  endtask

  // Threads
  task automatic run_smp();
    int pc;
    pc = 0;
    forever begin
      logic [63:0] op;
      op = ops_smp[pc];
      if (trace) $display("BENCH %0t smp op %0d: %016x", $time, pc, op);
      pc++;
      case (op[63:56])
        OP_END: break;
        OP_XING: begin
          logic [63:0] arg;
          arg = '0;
          if (op[49]) begin
            arg = ops_smp[pc];
            pc++;
          end
          send_crossing(int'(op[15:0]), op[55:48], int'(op[47:32]), int'(op[31:16]), arg);
        end
        OP_IDLE: repeat (int'(op[31:0])) drive_idle();
        OP_STOP_BEGIN: stop_begin(int'(op[31:0]), op[48], int'(op[47:32]));
        OP_STOP_END: stop_end();
        OP_SIG: events[op[43:32]] = 1'b1;
        OP_WAIT: smp_wait_event(int'(op[47:32]));
        OP_PERIOD: smp_period = real'(op[31:0]) * 0.001;
        OP_LATENCY: latency_on = op[48];
        OP_RESET: do_reset(op[55:48], op[47:32], op[31:0]);
        OP_CLOCK: smp_run = op[32];
        OP_DELAY: begin
          if (smp_run) begin
            repeat (int'(real'(op[31:0]) / smp_period) + 1) drive_idle();
          end else begin
            #(op[31:0]);
          end
        end
        default: fail($sformatf("sample op %016x", op));
      endcase
    end
    threads_done++;
    forever begin
      if (smp_held) @(posedge clk_smp);
      else drive_idle();
    end
  endtask

  task automatic run_core();
    int pc;
    pc = 0;
    forever begin
      logic [63:0] op;
      op = ops_core[pc];
      if (trace) $display("BENCH %0t core op %0d: %016x", $time, pc, op);
      pc++;
      case (op[63:56])
        OP_END: break;
        OP_SIG: events[op[43:32]] = 1'b1;
        OP_WAIT: wait (events[op[43:32]]);
        OP_DELAY: #(op[31:0]);
        OP_GATE: begin
          align_to(int'(op[31:28]), int'(op[27:0]));
          core_clk_en = op[32];
        end
        OP_CLOCK: begin
          if (op[48]) smp_run = op[32];
          else core_run = op[32];
        end
        OP_GATEREC: begin
          int seen;
          seen = rec_index;
          wait (rec_index > seen);
          repeat (int'(op[55:48])) @(posedge clk_core);
          #1 core_clk_en = 1'b0;
          #(op[31:0]);
          core_clk_en = 1'b1;
        end
        OP_RESET: do_reset(op[55:48], op[47:32], op[31:0]);
        OP_PERIOD: core_period = real'(op[31:0]) * 0.001;
        default: fail($sformatf("core op %016x", op));
      endcase
    end
    threads_done++;
  endtask

  task automatic run_ring();
    int pc;
    pc = 0;
    forever begin
      logic [63:0] op;
      logic [31:0] result;
      op = ops_ring[pc];
      if (trace) $display("BENCH %0t ring op %0d: %016x", $time, pc, op);
      pc++;
      case (op[63:56])
        OP_END: break;
        OP_SIG: events[op[43:32]] = 1'b1;
        OP_WAIT: wait (events[op[43:32]]);
        OP_DELAY: #(op[31:0]);
        OP_RDELAY: repeat (int'(op[31:0])) @(posedge clk_ring);
        OP_RESET: do_reset(op[55:48], op[47:32], op[31:0]);
        OP_WR: ring_access(op[47:32], 1'b1, op[31:0], op[55:48], result);
        OP_RD: begin
          logic [31:0] expect_value, mask;
          expect_value = ops_ring[pc][31:0];
          mask = ops_ring[pc + 1][31:0];
          pc += 2;
          ring_access(op[47:32], 1'b0, 32'h0, op[55:48], result);
          if ((result & mask) !== (expect_value & mask)) begin
            fail($sformatf("read %04x: got %08x expected %08x mask %08x", op[47:32], result,
                           expect_value, mask));
          end
        end
        OP_POLL: begin
          logic [31:0] expect_value, mask;
          logic [3:0] status;
          real limit;
          expect_value = ops_ring[pc][31:0];
          mask = ops_ring[pc + 1][31:0];
          pc += 2;
          limit = $realtime + real'(op[31:0]) * 1000.0;
          forever begin
            ring_frame(8'h53, op[47:32], 1'b0, 3'b000, 32'h0, status, result);
            if (status == ST_DONE && (result & mask) == (expect_value & mask)) break;
            if ($realtime > limit) begin
              fail($sformatf("poll %04x timed out at %08x (status %0d)", op[47:32], result,
                             status));
              break;
            end
          end
        end
        OP_APPLY: begin
          logic [3:0] status;
          real limit;
          ring_access(16'h0002, 1'b1, op[31:0], 8'h01, result);
          limit = $realtime + 200000.0;
          forever begin
            ring_frame(8'h53, 16'h0002, 1'b0, 3'b000, 32'h0, status, result);
            if (status != ST_DONE) fail($sformatf("APPLY read answered %0d", status));
            if ((result & op[31:0]) == 0) break;
            if ($realtime > limit) begin
              fail($sformatf("apply %0d still pending", op[31:0]));
              break;
            end
          end
        end
        OP_WREC: begin
          if (rec_index > int'(op[31:0]) + 40) begin
            fail($sformatf("ring thread late: record %0d seen before WREC %0d", rec_index,
                           op[31:0]));
          end
          wait (rec_index >= int'(op[31:0]));
        end
        OP_FRAME: begin
          logic [3:0] status;
          logic [31:0] expect_value;
          logic [7:0] node;
          node = ops_ring[pc][39:32];
          expect_value = ops_ring[pc][31:0];
          pc++;
          ring_frame(node, op[47:32], op[48], op[51:49], op[31:0], status, result);
          if (node == 8'h53) begin
            if (status != op[55:52]) begin
              fail($sformatf("frame %04x answered %0d, expected %0d", op[47:32], status,
                             op[55:52]));
            end
            if (!op[48] && status == ST_DONE && result !== expect_value) begin
              fail($sformatf("frame read %04x: got %08x expected %08x", op[47:32], result,
                             expect_value));
            end
          end
        end
        OP_PARTIAL: begin
          logic [7:0] bytes [8];
          bytes[0] = 8'h53;
          bytes[1] = 8'h01;
          bytes[2] = op[39:32];
          bytes[3] = op[47:40];
          bytes[4] = 8'hFF;
          bytes[5] = 8'hFF;
          bytes[6] = 8'hFF;
          bytes[7] = 8'hFF;
          resp_q.delete();
          ring_send(bytes, int'(op[31:0]), 1'b1);
          repeat (20) @(posedge clk_ring);
          if (resp_q.size() != 0) fail("partial frame produced an answer");
        end
        OP_BURST: ring_burst(int'(op[31:0]));
        OP_RFRAME: begin
          logic [7:0] bytes [8];
          bytes = '{8'h53, 8'h01, op[39:32], op[47:40], 8'h07, 8'h00, 8'h00, 8'h00};
          resp_q.delete();
          ring_send(bytes, 8, 1'b1);
          repeat (int'(op[31:0])) @(posedge clk_ring);
          #5 rst_ring_n = 1'b0;
          repeat (4) @(posedge clk_ring);
          #5 rst_ring_n = 1'b1;
          repeat (24) @(posedge clk_ring);
          if (resp_q.size() != 0) fail("frame inside the node survived a ring reset");
        end
        OP_SNAPCHK: begin
          logic [31:0] first;
          ring_access(16'h0014, 1'b0, 32'h0, 8'h01, first);
          #(op[31:0]);
          ring_access(16'h0014, 1'b0, 32'h0, 8'h01, result);
          if (op[48]) begin
            first = first >> 16;
            result = result >> 16;
          end
          if (op[32] && first[15:0] == result[15:0]) begin
            fail($sformatf("snapshot count %0d stands still", op[48]));
          end
          if (!op[32] && first[15:0] != result[15:0]) begin
            fail($sformatf("snapshot count %0d moves while stopped", op[48]));
          end
        end
        OP_RALIGN: begin
          real phase;
          real beat;
          real target;
          int edges;
          edges = 0;

          // Where clk_ring edges take a hundred or more to move through a clk_core
          // cycle (40 ns is six periods of 6.666 ns and 4 ps), lengthen one clk_ring
          // cycle so that its next edge falls in the middle of the window
          beat = RING_PERIOD - core_period * $floor(RING_PERIOD / core_period);
          if (core_period - beat < beat) beat = core_period - beat;
          if (beat * 100.0 < core_period) begin
            @(posedge clk_ring);
            target = core_edge_time + (real'(op[31:0]) + real'(op[47:32]) / 2.0) * 0.001;
            while (target < $realtime + RING_PERIOD) target += core_period;
            ring_stretch = target - $realtime - RING_PERIOD;
          end
          do begin
            @(posedge clk_ring);
            phase = ($realtime - core_edge_time) * 1000.0;
            edges++;
          end while ((phase < real'(op[31:0]) || phase >= real'(op[31:0]) + real'(op[47:32]))
                     && edges < 1000);
          if (edges >= 1000) begin
            fail($sformatf("no clk_ring edge %0d to %0d ps after a clk_core edge", op[31:0],
                           op[31:0] + op[47:32]));
          end
        end
        OP_CASE: begin
          logic [15:0] address;
          string direction;
          address = op[47:32];
          direction = "read";
          if (op[54]) direction = "write";
          if (op[31:16] == 16'd0) begin
            case_note = "";
          end else begin
            case_note = $sformatf(" in case %0d (%s of %s entry %0d half %0d, ", op[31:16],
                                  direction, table_name(address[11:9]), address[8:1],
                                  address[0]);
            if (op[53:51] == 3'd0) begin
              case_note = {case_note, "register frames while the gated core holds it)"};
            end else begin
              case_note = {case_note, $sformatf("request %0d clk_core cycles after the gate opens ",
                                                op[50:48])};
              case_note = {case_note, $sformatf("and %0d ps after a clk_core edge, ", op[15:0])};
              case_note = {case_note, $sformatf("gate closed after edge %0d of the earlier request)",
                                                op[53:51])};
            end
            $display("BENCH %0t start%s", $time, case_note);
          end
        end
        OP_CANCEL: begin
          cancel_frame(op[47:32], op[48], op[31:0], ops_ring[pc][31:0], int'(ops_ring[pc][47:32]));
          pc++;
        end
        OP_EITHER: begin
          logic [63:0] old_value, new_value;
          old_value = {ops_ring[pc + 1][31:0], ops_ring[pc][31:0]};
          new_value = {ops_ring[pc + 3][31:0], ops_ring[pc + 2][31:0]};
          pc += 4;
          check_either(op[47:32], op[55:48], old_value, new_value);
        end
        OP_RCASE: begin
          logic [15:0] address;
          int reset_edge;
          string direction;
          string text;
          address = op[47:32];
          reset_edge = int'(op[50:48]) - 4;
          direction = "read";
          if (op[54]) direction = "write";
          text = $sformatf("%s of %s entry %0d half %0d, ring reset %0d ps after clk_core edge %s, ",
                           direction, table_name(address[11:9]), address[8:1], address[0],
                           op[15:0], grant_edge(reset_edge));
          if (reset_edge < 0) begin
            text = {text, $sformatf("grant G on edge %0d after it, ", -reset_edge)};
          end else begin
            text = {text, $sformatf("grant G on edge %0d before it, ", reset_edge + 1)};
          end
          if (op[53:51] == 3'd0) begin
            text = {text, "core running"};
          end else begin
            text = {text, $sformatf("gate closed after edge %s", grant_edge(int'(op[53:51])))};
            if (op[55]) text = {text, ", the acknowledge edge"};
          end
          case_note = $sformatf(" in case %0d (%s)", op[31:16], text);
          $display("BENCH %0t case %0d: %s", $time, op[31:16], text);
        end
        default: fail($sformatf("ring op %016x", op));
      endcase
    end
    threads_done++;
  endtask

  function automatic string table_name(input logic [2:0] table_id);
    case (table_id)
      3'd4: return "u_rpt";
      3'd5: return "u_applied";
      default: return $sformatf("u_hist%0d", table_id);
    endcase
  endfunction

  function automatic string grant_edge(input int offset);
    if (offset < 0) return $sformatf("G-%0d", -offset);
    if (offset > 0) return $sformatf("G+%0d", offset);
    return "G";
  endfunction

  // Send a table frame and pulse the ring reset under it. The node may lose the
  // answer, cut it short or never send it, so the answer is dropped unchecked.
  // The ring must then answer a read of ID.
  task automatic cancel_frame(input logic [15:0] address, input bit write, input logic [31:0] data,
                              input logic [31:0] reset_at, input int low_ns);
    logic [7:0] bytes [8];
    logic [3:0] status;
    logic [31:0] result;
    real sent;
    real fell;
    bytes = '{8'h53, {7'h00, write}, address[7:0], address[15:8], data[7:0], data[15:8],
              data[23:16], data[31:24]};
    resp_q.delete();
    fork
      begin
        ring_send(bytes, 8, 1'b1);
        sent = $realtime;
      end
      begin
        do_reset(8'd2, 16'd0, reset_at);
        fell = $realtime;
        #(low_ns);
        rst_ring_n = 1'b1;
      end
    join

    // The node raises the request on the edge after the one that takes byte 7
    if (fell < sent + RING_PERIOD / 2.0) begin
      fail($sformatf("ring reset fell before the node started the access to %04x", address));
    end

    repeat (3) @(posedge clk_ring);
    ring_frame(8'h53, 16'h0000, 1'b0, 3'b000, 32'h0, status, result);
    if (status != ST_DONE || result !== 32'h5353_0100 + 32'(num_windows)) begin
      fail($sformatf("ID read after the ring reset answered %0d with %08x", status, result));
    end
  endtask

  // Read an entry that a cancelled write may have changed. Only the old value or
  // the whole new one may stand.
  task automatic check_either(input logic [15:0] address, input logic [7:0] flags,
                              input logic [63:0] old_value, input logic [63:0] new_value);
    logic [31:0] low;
    logic [31:0] high;
    ring_access(address, 1'b0, 32'h0, flags, low);
    high = 32'h0;
    if (address[11:9] != 3'd5) ring_access(address | 16'h0001, 1'b0, 32'h0, flags, high);
    if ({high, low} === new_value) begin
      $display("BENCH %0t entry %04x took the cancelled write%s", $time, address, case_note);
    end else if ({high, low} === old_value) begin
      $display("BENCH %0t entry %04x kept its old value%s", $time, address, case_note);
    end else begin
      fail($sformatf("entry %04x holds %016x, neither the old %016x nor the new %016x", address,
                     {high, low}, old_value, new_value));
    end
  endtask

  // Send frames back to back and check every answer
  task automatic ring_burst(input int count);
    logic [7:0] frames [64][8];
    frame_t response;
    resp_q.delete();
    for (int i = 0; i < count && i < 64; i++) begin
      logic [7:0] bytes [8];
      case (i % 4)
        0: bytes = '{8'h53, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        1: bytes = '{8'h52, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
                     8'($urandom), 8'($urandom), 8'($urandom)};
        2: bytes = '{8'h53, 8'h0E, 8'h77, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        default: bytes = '{8'h53, 8'h01, 8'h00, 8'h00, 8'hA5, 8'h5A, 8'h00, 8'hFF};
      endcase
      frames[i] = bytes;
      ring_send(bytes, 8, i == count - 1);
    end
    repeat (24) @(posedge clk_ring);
    if (resp_q.size() != count) begin
      fail($sformatf("burst of %0d frames gave %0d answers", count, resp_q.size()));
    end
    for (int i = 0; i < count && resp_q.size() > 0; i++) begin
      logic [3:0] status;
      response = resp_q.pop_front();
      status = response.bytes[1][7:4];
      case (i % 4)
        0: begin
          if (status != ST_DONE
              || {response.bytes[7], response.bytes[6], response.bytes[5], response.bytes[4]}
                 !== 32'h53530100 + 32'(num_windows)) begin
            fail($sformatf("burst ID read answered %0d", status));
          end
        end
        1: ;
        default: if (status != ST_ERROR) fail($sformatf("burst frame %0d answered %0d", i, status));
      endcase
    end
  endtask

  // Checks at the pins after the case traffic

  task automatic expect_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                               input logic [7:0] flags, input logic [31:0] expect_value);
    logic [31:0] result;
    ring_access(address, write, data, flags, result);
    if (!write && result !== expect_value) begin
      fail($sformatf("read %04x: got %08x expected %08x", address, result, expect_value));
    end
  endtask

  task automatic wait_applied();
    logic [31:0] result;
    do begin
      ring_access(16'h0002, 1'b0, 32'h0, 8'h01, result);
    end while (result[1:0] != 2'b00);
  endtask

  // Move clk_smp a quarter period against clk_core so that no edges of the two coincide
  task automatic offset_smp_clock();
    real period;
    period = smp_period;
    @(posedge clk_smp);
    #1 smp_period = 1.5 * period;
    #(period) smp_period = period;
    repeat (2) @(posedge clk_smp);
  endtask

  // Release the core reset phase_ps after a clk_core edge and start a crossing with a
  // single gate word, taken on the clk_smp edge that follows clk_core edge take_edge
  // (edge 1 takes rst_core_n high). An admitted start aborts on the next word. A short
  // pulse lies between two edges, for test mode.
  task automatic core_release_trial(input int take_edge, input int phase_ps, input bit short_pulse,
                                    output bit admitted);
    logic [31:0] drops_start, drops_end;
    int base, edges;
    ring_access(16'h0011, 1'b0, 32'h0, 8'h01, drops_start);
    smp_held = 1'b1;
    repeat (2) @(posedge clk_smp);
    @(posedge clk_core);
    #0.5 rst_core_n = 1'b0;
    if (short_pulse) begin
      #(real'(phase_ps) * 0.001 - 0.5) rst_core_n = 1'b1;
    end else begin
      repeat (4) @(posedge clk_core);
      #(real'(phase_ps) * 0.001) rst_core_n = 1'b1;
    end
    base = int'(core_cycles);
    do begin
      @(posedge clk_smp);
      edges = int'(core_cycles) - base;
      #1;
      smp_data = random_word();
      smp_valid = 1'b1;
      smp_gate = (edges + 1 == take_edge);
    end while (edges < take_edge + 8);
    smp_held = 1'b0;
    repeat (60) @(posedge clk_ring);
    ring_access(16'h0011, 1'b0, 32'h0, 8'h01, drops_end);
    admitted = (drops_end[31:16] - drops_start[31:16] == 16'd1);
    if (drops_end - drops_start != (admitted ? 32'h0001_0000 : 32'h0000_0001)) begin
      fail($sformatf("start on core edge %0d: SMP_DROPS %08x to %08x", take_edge, drops_start,
                     drops_end));
    end
  endtask

  task automatic check_core_release();
    bit admitted;
    $display("BENCH %0t core release: first admitted start", $time);
    expect_access(16'h0001, 1'b1, 32'h1, 8'h01, 32'h0);
    expect_access(16'h0002, 1'b1, 32'h1, 8'h01, 32'h0);
    wait_applied();
    offset_smp_clock();
    // Test mode takes the synchronizers out, so the core is ready two edges sooner
    for (int trial = 0; trial < 10; trial++) begin
      int ready_edge;
      int take_edge;
      int phase_ps;
      bit direct;
      string mode;
      string outcome;
      direct = trial >= 6;
      ready_edge = direct ? CORE_READY_EDGE - 2 : CORE_READY_EDGE;
      take_edge = ready_edge - 2 + trial % 2;
      phase_ps = 1100 + 2600 * ((trial % 6) / 2);
      test_mode = direct;
      core_release_trial(take_edge, phase_ps, direct, admitted);
      test_mode = 1'b0;
      mode = "";
      if (direct) mode = " in test mode";
      outcome = "dropped";
      if (admitted) outcome = "admitted";
      $display("BENCH %0t start on core edge %0d, release at +%0d ps%s: %s", $time, take_edge,
               phase_ps, mode, outcome);
      if (admitted && take_edge < ready_edge - 1) begin
        fail($sformatf("start on core edge %0d admitted before the core was ready", take_edge));
      end
      if (!admitted && take_edge >= ready_edge - 1) begin
        fail($sformatf("start on core edge %0d dropped after the core was ready", take_edge));
      end
    end
  endtask

  // Read SMP_STATUS in one frame while stop_ack changes lead_ns before the frame's
  // last byte is taken. A change less than two clk_ring periods before that edge
  // must not show.
  task automatic snapshot_trial(input bit raise, input real lead_ns, inout int close_checks);
    logic [7:0] bytes [8];
    frame_t response;
    real last_byte, changed, age;
    int waited;
    bytes = '{8'h53, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    resp_q.delete();
    @(posedge clk_ring);
    last_byte = $realtime + 9.0 * RING_PERIOD;
    fork
      ring_send(bytes, 8, 1'b1);
      begin
        #(last_byte - $realtime - lead_ns - (raise ? 80.0 : 18.0));
        stop_req = raise;
        @(stop_ack);
        changed = $realtime;
      end
    join
    waited = 0;
    while (resp_q.size() == 0 && waited < 20) begin
      @(posedge clk_ring);
      waited++;
    end
    if (resp_q.size() == 0) begin
      fail("no answer to the SMP_STATUS read");
      return;
    end
    response = resp_q.pop_front();
    age = last_byte - changed;
    if (response.bytes[1][7:4] != ST_DONE) begin
      fail($sformatf("SMP_STATUS read answered %0d", response.bytes[1][7:4]));
    end else if (age < 2.0 * RING_PERIOD - 0.1 && response.bytes[4][1] !== !raise) begin
      fail($sformatf("SMP_STATUS shows stop_ack %b changed %0.3f ns before the last byte",
                     response.bytes[4][1], age));
    end
    if (age > 0.0 && age < 2.0 * RING_PERIOD - 0.1) close_checks++;
  endtask

  task automatic check_snapshot_age();
    int close_checks;
    close_checks = 0;
    $display("BENCH %0t snapshot age: stop_ack against SMP_STATUS", $time);
    for (int trial = 0; trial < 24; trial++) begin
      real lead_ns;
      lead_ns = 20.0 + real'((trial * 23) % 56);
      snapshot_trial(1'b1, lead_ns, close_checks);
      repeat (trial % 5) @(posedge clk_ring);
      snapshot_trial(1'b0, lead_ns, close_checks);
      repeat (trial % 3) @(posedge clk_ring);
    end
    $display("BENCH %0t snapshot age: %0d reads within two clk_ring periods of the change", $time,
             close_checks);
    if (close_checks < 24) fail($sformatf("only %0d snapshot reads near a change", close_checks));
  endtask

  // Sample reset in test mode: a pulse between two edges acts at once and
  // stop_ack falls on edge 3
  task automatic check_test_mode_reset();
    $display("BENCH %0t sample reset in test mode", $time);
    @(posedge clk_smp);
    #1 test_mode = 1'b1;
    repeat (2) @(posedge clk_smp);
    #2 rst_smp_n = 1'b0;
    #2 rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_smp);
    #1 test_mode = 1'b0;
    repeat (2) @(posedge clk_smp);
  endtask

  // Register frames have no effect on the tables or on other registers
  task automatic check_register_side_effects();
    logic [31:0] result;
    logic [3:0] status;
    logic [15:0] odd_registers [6];
    odd_registers = '{16'h0001, 16'h0003, 16'h0005, 16'h0007, 16'h0009, 16'h0011};
    $display("BENCH %0t register frames against table entries", $time);

    // Load entries 0 to 8 of u_hist0
    for (int entry = 0; entry < 9; entry++) begin
      expect_access(16'h1000 + 16'(2 * entry), 1'b1, 32'h5A00_0000 + 32'(entry), 8'h01, 32'h0);
      expect_access(16'h1001 + 16'(2 * entry), 1'b1, 32'hC300_0000 + 32'(entry), 8'h31, 32'h0);
    end

    // Write back each register at an odd address
    foreach (odd_registers[k]) begin
      ring_access(odd_registers[k], 1'b0, 32'h0, 8'h01, result);
      expect_access(odd_registers[k], 1'b1, result,
                    odd_registers[k] == 16'h0011 ? 8'h03 : 8'h01, 32'h0);
    end

    // A read of SPIRAL_NEXT leaves it unchanged
    expect_access(16'h0008, 1'b1, 32'h0000_00A7, 8'h01, 32'h0);
    expect_access(16'h0008, 1'b0, 32'h0, 8'h01, 32'h0000_00A7);
    expect_access(16'h0008, 1'b0, 32'h0, 8'h01, 32'h0000_00A7);

    // The entries still hold what the table writes left
    for (int entry = 0; entry < 9; entry++) begin
      expect_access(16'h1000 + 16'(2 * entry), 1'b0, 32'h0, 8'h11, 32'h5A00_0000 + 32'(entry));
      expect_access(16'h1001 + 16'(2 * entry), 1'b0, 32'h0, 8'h11, 32'hC300_0000 + 32'(entry));
    end

    // A register read between a table read and its repeat keeps the result
    ring_frame(8'h53, 16'h1006, 1'b0, 3'b000, 32'h0, status, result);
    if (status != ST_BUSY) fail($sformatf("table read answered %0d, not busy", status));
    repeat (40) @(posedge clk_ring);
    expect_access(16'h0000, 1'b0, 32'h0, 8'h01, 32'h5353_0100 + 32'(num_windows));
    ring_frame(8'h53, 16'h1006, 1'b0, 3'b000, 32'h0, status, result);
    if (status != ST_DONE || result !== 32'h5A00_0003) begin
      fail($sformatf("table read after a register read answered %0d with %08x", status, result));
    end
  endtask

  // Send an APPLY of the sample set and a single gate word that is taken on clk_smp
  // edge word_edge after the ring raises the request (edge 1 is the first clk_smp
  // edge after the clk_ring edge that follows byte 7). Returns the next spiral index.
  task automatic apply_start_trial(input int word_edge, output logic [7:0] next_spiral);
    logic [7:0] bytes [8];
    logic [31:0] result;
    real request_time, margin;
    int edges;
    int waited;
    bytes = '{8'h53, 8'h01, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    smp_held = 1'b1;
    repeat (2) @(posedge clk_smp);

    // Keep the request a nanosecond or more away from a clk_smp edge
    do begin
      @(posedge clk_ring);
      request_time = $realtime + 10.0 * RING_PERIOD;
      margin = request_time - smp_edge_time;
      margin = margin - smp_period * $floor(margin / smp_period);
    end while (margin < 1.0 || margin > smp_period - 1.0);

    resp_q.delete();
    fork
      ring_send(bytes, 8, 1'b1);
      begin
        edges = 0;
        do begin
          int taken;
          @(posedge clk_smp);
          if ($realtime > request_time) edges++;
          taken = edges + int'($realtime + smp_period > request_time);
          #1;
          smp_data = random_word();
          smp_valid = 1'b1;
          smp_gate = (taken == word_edge);
        end while (edges < word_edge + 12);
      end
    join
    smp_held = 1'b0;
    waited = 0;
    while (resp_q.size() == 0 && waited < 20) begin
      @(posedge clk_ring);
      waited++;
    end
    if (resp_q.size() == 0 || resp_q[0].bytes[1][7:4] != ST_DONE) fail("APPLY write not done");
    wait_applied();
    repeat (60) @(posedge clk_ring);
    ring_access(16'h0010, 1'b0, 32'h0, 8'h01, result);
    next_spiral = result[15:8];
  endtask

  // A sample apply seen after a start word is at the pins waits for that crossing
  task automatic check_apply_at_start();
    logic [31:0] control;
    logic [7:0] next_spiral;
    $display("BENCH %0t sample apply against a crossing start", $time);
    ring_access(16'h0001, 1'b0, 32'h0, 8'h01, control);
    expect_access(16'h0001, 1'b1, control | 32'h1, 8'h01, 32'h0);
    for (int word_edge = 1; word_edge <= 5; word_edge++) begin
      logic [7:0] spiral;
      spiral = 8'(8'h40 + 8 * word_edge);
      expect_access(16'h0008, 1'b1, 32'(spiral), 8'h01, 32'h0);
      apply_start_trial(word_edge, next_spiral);
      $display("BENCH %0t start word on edge %0d of the apply: next spiral %0d of %0d", $time,
               word_edge, next_spiral, spiral);
      if (next_spiral !== spiral + 8'(word_edge >= 4)) begin
        fail($sformatf("start word on edge %0d of the apply: next spiral %0d, expected %0d",
                       word_edge, next_spiral, spiral + 8'(word_edge >= 4)));
      end
    end
  endtask

  // Checks that each run adds after its case traffic
  task automatic run_pin_checks();
    case (test_name)
      "reset_core": check_core_release();
      "reset_smp": begin
        check_test_mode_reset();
        check_snapshot_age();
      end
      "config": begin
        check_register_side_effects();
        check_apply_at_start();
      end
      default: ;
    endcase
  endtask

  `include "sram_reset_run.svh"

  // Clear the bench state, which a random start may fill
  initial begin
    num_windows = 8;
    case_windows = 8;
    for (int i = 0; i < MAX_EVENTS; i++) events[i] = 1'b0;
    for (int i = 0; i < 64; i++) begin
      sched_valid[i] = 1'b0;
      sched_data[i] = 8'h00;
    end
  end

  // Run
  initial begin
    string file;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");

    // Take the case set of the speed grade, which carries its clock periods
    if (!$value$plusargs("grade=%s", grade)) grade = "133";
    case_dir = grade == "133" ? "tests/cases/" : {"tests/cases/grade_", grade, "/"};
    set_periods = '{32'h0, 32'h0};
    $readmemh({case_dir, "periods.hex"}, set_periods);
    if (!$value$plusargs("period_ns=%f", period_arg)) period_arg = real'(set_periods[0]) * 0.001;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 2000;
    smp_period = period_arg;
    core_period = period_arg;
    $display("BENCH run %s, grade %s, clk_smp and clk_core %0.3f ns, cases in %s", test_name, grade,
             period_arg, case_dir);
    if (set_periods[0] == 32'h0 || set_periods[1] == 32'h0) begin
      $display("BENCH FAIL no clock periods in %speriods.hex", case_dir);
      $finish(0);
    end else if (longint'($rtoi(period_arg * 1000.0 + 0.5)) != longint'(set_periods[0])
                 || longint'($rtoi(period_arg * 1000.0 + 0.5)) != longint'(set_periods[1])) begin
      $display("BENCH FAIL clocks at %0.3f ns, but the cases of grade %s are for clk_core %0d ps and clk_smp %0d ps",
               period_arg, grade, set_periods[0], set_periods[1]);
      $finish(0);
    end

    $readmemh({case_dir, "cos.hex"}, cos_table);
    file = {case_dir, test_name, "_smp.hex"};
    $readmemh(file, ops_smp);
    file = {case_dir, test_name, "_core.hex"};
    $readmemh(file, ops_core);
    file = {case_dir, test_name, "_ring.hex"};
    $readmemh(file, ops_ring);
    file = {case_dir, test_name, "_desc.hex"};
    $readmemh(file, descs);
    file = {case_dir, test_name, "_rec.hex"};
    $readmemh(file, exp_rec);
    file = {case_dir, test_name, "_freq.hex"};
    $readmemh(file, exp_freq);
    rec_expected = int'(exp_rec[0][31:0]);
    case_windows = int'(exp_rec[0][63:48]);
    if (exp_rec[0][47:32] != 0 && !$test$plusargs("watchdog_us")) begin
      watchdog_us = int'(exp_rec[0][47:32]);
    end
    freq_expected = int'(exp_freq[0]);
    for (int i = 0; i < MAX_RECORDS - 1; i++) begin
      exp_rec[i] = exp_rec[i + 1];
      exp_freq[i] = exp_freq[i + 1];
    end
    if (ops_smp[0] === 64'hx || $isunknown(ops_ring[0])) begin
      $display("BENCH FAIL case files for %s missing in %s", test_name, case_dir);
      $finish(0);
    end

    // Power-up reset. Keep the resets high for a few edges first so that the reset
    // synchronizers leave their initial state and every simulator sees them fall.
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #100;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      run_smp();
    join_none
    #1 started = 1'b1;
    repeat (8) @(posedge clk_ring);
    #3 rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    #5.1 rst_core_n = 1'b1;
    #7.3 rst_smp_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // Check the ID register for W before the run starts
    begin
      logic [31:0] id;
      ring_access(16'h0000, 1'b0, 32'h0, 8'h01, id);
      num_windows = int'(id[7:0]);
      $display("BENCH ID %08x, W = %0d", id, num_windows);
      if (id[31:8] !== 24'h535301) fail($sformatf("ID %08x", id));
      if (num_windows != case_windows) begin
        fail($sformatf("cases in %s were generated for W = %0d, the design has W = %0d; regenerate them (make cases)",
                       case_dir, case_windows, num_windows));
      end
    end

    fork
      if (test_name == "sram_reset") sram_reset_core(); else run_core();
      run_ring();
    join_none

    wait (threads_done == 3);
    $display("BENCH threads done at %0t, %0d of %0d records", $time, rec_index, rec_expected);
    begin
      real limit;
      limit = $realtime + 100000.0;
      while ((rec_index < rec_expected || freq_index < freq_expected) && $realtime < limit) begin
        @(posedge clk_ring);
      end
    end
    run_pin_checks();
    repeat (50) @(posedge clk_ring);
    if (rec_index != rec_expected) fail($sformatf("%0d records of %0d", rec_index, rec_expected));
    if (freq_index != freq_expected) begin
      fail($sformatf("%0d frequency words of %0d", freq_index, freq_expected));
    end
    if (latency_count > 0) begin
      $display("BENCH latency over %0d records: max %0.3f ns, bound %0.3f ns", latency_count,
               latency_max, latency_bound_min);
      foreach (zone_latency[bound]) begin
        $display("BENCH latency with bound %0d ns: max %0.3f ns", bound, zone_latency[bound]);
      end
    end
    rec_lost = rec_expected - rec_skipped > rec_compared ? rec_expected - rec_skipped - rec_compared : 0;
    $display("FIGURE cycles %0d", core_cycles);
    if (smp_stops > 0) $display("FIGURE smp_stops %0d", smp_stops);
    if (core_gates > 0) $display("FIGURE core_gates %0d", core_gates);
    $display("FIGURE records %0d", rec_compared);
    $display("FIGURE records_lost %0d", rec_lost);
    $display("FIGURE records_repeated %0d", rec_repeated);
    if (smp_stops >= STOP_RESTART_STOPS && core_gates >= STOP_RESTART_GATES) begin
      $display("BENCH clk_smp stop %0d at cycle %0d, clk_core gate %0d at cycle %0d",
               STOP_RESTART_STOPS, stops_cycle[STOP_RESTART_STOPS], STOP_RESTART_GATES,
               gates_cycle[STOP_RESTART_GATES]);
    end

    // Hold the stop-restart run to its stops, gates and cycles
    if (test_name == "stop_restart") begin
      if (smp_stops < STOP_RESTART_STOPS) begin
        fail($sformatf("%0d clk_smp stops, %0d required", smp_stops, STOP_RESTART_STOPS));
      end
      if (core_gates < STOP_RESTART_GATES) begin
        fail($sformatf("%0d clk_core gates, %0d required", core_gates, STOP_RESTART_GATES));
      end
      if (core_cycles > STOP_RESTART_CYCLES) begin
        fail($sformatf("%0d clk_core cycles, %0d allowed", core_cycles, STOP_RESTART_CYCLES));
      end
      if (rec_lost != 0 || rec_repeated != 0) begin
        fail($sformatf("%0d records lost, %0d repeated", rec_lost, rec_repeated));
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE smp_msps %0.1f",
               8000.0 / smp_period * real'(smp_valid_edges) / real'(smp_edges));
      $display("FIGURE latency_max_ns %0.3f", latency_max);
      $display("FIGURE latency_bound_ns %0.3f", latency_bound_min);
    end
    if (errors == 0) begin
      $display("BENCH %0d records, %0d frequency words checked", rec_index, freq_index);
      $display("BENCH PASS");
      bench_done = 1'b1;
    end else begin
      $error("BENCH FAIL %0d errors", errors);
      $finish(0);
    end
  end

  // Watchdog
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    #1;
    if (!bench_done) begin
      $display("BENCH FAIL watchdog at %0t in run %s", $time, test_name);
      $finish(0);
    end
  end

endmodule
