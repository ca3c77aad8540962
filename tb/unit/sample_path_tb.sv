// Sample path unit testbench

module sample_path_tb #(
  parameter int NUM_WINDOWS = 8
);

  localparam int LANE_BITS = $clog2(NUM_WINDOWS);
  localparam int MAX_ROWS = 8192;
  localparam int MAX_WORDS = 2048;

  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic rst_n = 1'b0;

  logic [47:0] smp_data = '0;
  logic        smp_gate = 1'b0;
  logic        smp_valid = 1'b0;
  logic        stop_req = 1'b0;
  logic        stop_ack;

  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_sync_pattern = '0;
  logic [9:0]  cfg_sync_threshold = 10'h1ff;
  logic [7:0]  cfg_sync_holdoff = 8'd2;
  logic [11:0] cfg_window_length = 12'd64;
  logic [23:0] cfg_osc_step = '0;
  logic [7:0]  cfg_spiral_next = '0;
  logic        cfg_taken = 1'b0;
  logic        cfg_take_allowed;

  logic [8:0]  fifo_free = 9'd256;
  logic        reader_ready = 1'b1;
  logic        fifo_write;
  logic [31:0] fifo_data_i;
  logic [31:0] fifo_data_q;
  logic [63:0] smp_status;

  logic                 word_valid;
  logic [47:0]          word_data;
  logic                 phase_restart;
  logic                 win_word;
  logic                 win_open;
  logic [LANE_BITS-1:0] win_open_lane;
  logic [2:0]           win_open_mark;
  logic [2:0]           win_open_last;
  logic                 win_close;
  logic [LANE_BITS-1:0] win_close_lane;
  logic [2:0]           win_close_last;
  logic                 win_abort;
  logic                 header_write;
  logic [31:0]          header_i;
  logic [7:0]           header_q;

  ssw_frontend #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_frontend (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .smp_data           (smp_data),
    .smp_gate           (smp_gate),
    .smp_valid          (smp_valid),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack),
    .cfg_enable         (cfg_enable),
    .cfg_sync_pattern   (cfg_sync_pattern),
    .cfg_sync_threshold (cfg_sync_threshold),
    .cfg_sync_holdoff   (cfg_sync_holdoff),
    .cfg_window_length  (cfg_window_length),
    .cfg_spiral_next    (cfg_spiral_next),
    .cfg_taken          (cfg_taken),
    .cfg_take_allowed   (cfg_take_allowed),
    .fifo_free          (fifo_free),
    .reader_ready       (reader_ready),
    .fifo_write         (fifo_write),
    .smp_status         (smp_status),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .phase_restart      (phase_restart),
    .win_word           (win_word),
    .win_open           (win_open),
    .win_open_lane      (win_open_lane),
    .win_open_mark      (win_open_mark),
    .win_open_last      (win_open_last),
    .win_close          (win_close),
    .win_close_lane     (win_close_lane),
    .win_close_last     (win_close_last),
    .win_abort          (win_abort),
    .header_write       (header_write),
    .header_i           (header_i),
    .header_q           (header_q)
  );

  ssw_correlator #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_osc_step   (cfg_osc_step),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .phase_restart  (phase_restart),
    .win_word       (win_word),
    .win_open       (win_open),
    .win_open_lane  (win_open_lane),
    .win_open_mark  (win_open_mark),
    .win_open_last  (win_open_last),
    .win_close      (win_close),
    .win_close_lane (win_close_lane),
    .win_close_last (win_close_last),
    .win_abort      (win_abort),
    .header_write   (header_write),
    .header_i       (header_i),
    .header_q       (header_q),
    .fifo_write     (fifo_write),
    .fifo_data_i    (fifo_data_i),
    .fifo_data_q    (fifo_data_q)
  );

  // Clock, stopped by the testbench while stop_ack is high
  always #3.759 if (clk_run) clk = ~clk;

  // Case data
  int          set_count;
  int          read_pace;
  int          exact;
  logic [0:0]  set_enable [4];
  logic [15:0] set_pattern [4];
  logic [9:0]  set_threshold [4];
  logic [7:0]  set_holdoff [4];
  logic [11:0] set_length [4];
  logic [23:0] set_step [4];
  logic [7:0]  set_spiral [4];

  int          row_count;
  int          span_count;
  logic        row_valid [MAX_ROWS];
  logic        row_gate [MAX_ROWS];
  logic        row_stop [MAX_ROWS];
  logic        row_ready [MAX_ROWS];
  int          row_apply [MAX_ROWS];
  logic        row_held [MAX_ROWS];
  logic        row_after_end [MAX_ROWS];
  logic [47:0] row_data [MAX_ROWS];

  int          word_count;
  logic [31:0] expect_i [MAX_WORDS];
  logic [31:0] expect_q [MAX_WORDS];
  int          expect_cycle [MAX_WORDS];
  logic [15:0] expect_admitted;
  logic [15:0] expect_dropped;
  logic [15:0] expect_aborted;
  logic [7:0]  expect_spiral;
  int          expect_armed;

  // Results
  // cycle holds X between edge X and edge X + 1
  int cycle = -1;
  int passed = 0;
  int failed = 0;
  int seen = 0;
  int latency_max = 0;
  int occupancy = 0;
  int fifo_peak = 0;
  int header_drops = 0;
  int pending_apply = 0;
  int apply_cycle = 0;
  int acks = 0;
  int cover_same_word = 0;
  int cover_mark_last = 0;
  int cover_open_abort = 0;
  int cover_stop_abort = 0;
  int cover_unread = 0;
  int cover_gap_in_window = 0;
  int cover_take_after_end = 0;
  int stop_fall_cycle = -1;
  logic stop_ack_prev = 1'b1;
  logic stop_req_prev = 1'b0;

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic load_case(input string dir);
    int fd;
    int code;
    int enable;
    fd = $fopen({dir, "/config.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/config.txt", dir);
    code = $fscanf(fd, "%d %d %d", set_count, read_pace, exact);
    for (int s = 0; s < set_count; s++) begin
      code = $fscanf(fd, "%d %h %h %h %h %h %h", enable, set_pattern[s], set_threshold[s],
                     set_holdoff[s], set_length[s], set_step[s], set_spiral[s]);
      if (code != 7) $fatal(1, "config line %0d unparsed", s);
      set_enable[s] = 1'(enable);
    end
    $fclose(fd);

    fd = $fopen({dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stimulus.txt", dir);
    code = $fscanf(fd, "%d", row_count);
    if (row_count > MAX_ROWS) $fatal(1, "too many rows");
    for (int r = 0; r < row_count; r++) begin
      int valid, gate, stop, ready;
      code = $fscanf(fd, "%d %d %d %d %d %h", valid, gate, stop, ready, row_apply[r], row_data[r]);
      if (code != 6) $fatal(1, "stimulus row %0d unparsed", r);
      row_valid[r] = 1'(valid);
      row_gate[r] = 1'(gate);
      row_stop[r] = 1'(stop);
      row_ready[r] = 1'(ready);
    end
    $fclose(fd);

    fd = $fopen({dir, "/expected.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expected.txt", dir);
    code = $fscanf(fd, "%d", word_count);
    if (word_count > MAX_WORDS) $fatal(1, "too many words");
    for (int w = 0; w < word_count; w++) begin
      code = $fscanf(fd, "%h %h %d", expect_i[w], expect_q[w], expect_cycle[w]);
      if (code != 3) $fatal(1, "expected word %0d unparsed", w);
    end
    code = $fscanf(fd, "%h %h %h %h %d", expect_admitted, expect_dropped, expect_aborted,
                   expect_spiral, expect_armed);
    if (code != 5) $fatal(1, "expected status unparsed");
    $fclose(fd);

    // Mark the pins cycles from each admitted start to the word that ends it
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_held[r] = 1'b0;
      row_after_end[r] = 1'b0;
    end
    fd = $fopen({dir, "/crossings.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/crossings.txt", dir);
    code = $fscanf(fd, "%d", span_count);
    if (code != 1) $fatal(1, "crossing count unparsed");
    for (int c = 0; c < span_count; c++) begin
      int first, last;
      code = $fscanf(fd, "%d %d", first, last);
      if (code != 2 || first < 0 || last < first || last + 1 >= MAX_ROWS) $fatal(1, "crossing %0d unparsed", c);
      for (int r = first; r <= last; r++) row_held[r] = 1'b1;
      row_after_end[last + 1] = 1'b1;
    end
    $fclose(fd);
  endtask

  // Drive one row per cycle, just after the edge
  always @(posedge clk) begin
    #0.5;
    if (rst_n && cycle < row_count) begin
      smp_valid <= row_valid[cycle];
      smp_gate <= row_gate[cycle];
      smp_data <= row_data[cycle];
      stop_req <= row_stop[cycle];
      reader_ready <= row_ready[cycle];
      if (row_apply[cycle] != 0) begin
        pending_apply = row_apply[cycle];
        apply_cycle = cycle;
      end
    end else begin
      smp_valid <= 1'b0;
      stop_req <= 1'b0;
    end
  end

  // Take a pending apply like the sample configuration does
  always @(posedge clk) begin
    cfg_taken <= 1'b0;
    if (rst_n && pending_apply != 0 && cfg_take_allowed) begin
      if (cycle != apply_cycle) begin
        fail($sformatf("apply of cycle %0d taken late", apply_cycle));
      end
      cfg_enable <= set_enable[pending_apply-1][0];
      cfg_sync_pattern <= set_pattern[pending_apply-1];
      cfg_sync_threshold <= set_threshold[pending_apply-1];
      cfg_sync_holdoff <= set_holdoff[pending_apply-1];
      cfg_window_length <= set_length[pending_apply-1];
      cfg_osc_step <= set_step[pending_apply-1];
      cfg_spiral_next <= set_spiral[pending_apply-1];
      cfg_taken <= 1'b1;
      pending_apply = 0;
    end
  end

  // Burst buffer stand-in: count writes at the edge that performs them
  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_write) begin
        if (occupancy == 256) fail("write to a full burst buffer");
        occupancy++;
      end
      if (occupancy > fifo_peak) fifo_peak = occupancy;
      if (occupancy > 0 && (cycle % read_pace) == 0) occupancy--;
      fifo_free <= 9'(256 - occupancy);
    end
  end

  // Check the words and their timing in the cycle they are presented
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({fifo_write, stop_ack, cfg_take_allowed, smp_status})) fail("unknown value at an output");
      if (fifo_write && $isunknown({fifo_data_i, fifo_data_q})) fail("unknown burst word");
      if (fifo_write) begin
        if (fifo_data_i[31]) header_drops += int'(fifo_data_i[29:22]);
        if (seen >= word_count) begin
          if (exact != 0) fail($sformatf("extra word %h %h", fifo_data_i, fifo_data_q));
        end else if (fifo_data_i !== expect_i[seen] || fifo_data_q !== expect_q[seen]) begin
          if (exact != 0) begin
            fail($sformatf("word %0d is %h %h, expected %h %h", seen, fifo_data_i, fifo_data_q,
                           expect_i[seen], expect_q[seen]));
          end
        end else begin
          passed++;
          if (expect_cycle[seen] >= 0) begin
            // The word sat on the pins in cycle expect_cycle; the buffer
            // publishes this header at the next edge.
            automatic int latency = cycle + 1 - expect_cycle[seen];
            if (latency > latency_max) latency_max = latency;
            if (latency > 10) fail($sformatf("header published %0d cycles after its word", latency));
          end
        end
        seen++;
      end
      if (u_frontend.accept && u_frontend.same_word) cover_same_word++;
      if (u_frontend.accept && u_frontend.mark_position == 3'd7) cover_mark_last++;
      if (u_frontend.abort && u_frontend.opened != u_frontend.closed) cover_open_abort++;
      if (u_frontend.abort && u_frontend.d3_stop) cover_stop_abort++;
      if (u_frontend.in_valid && u_frontend.in_gate && !u_frontend.prev_gate && !u_frontend.armed) cover_unread++;
      if (!u_frontend.d3_valid && u_frontend.opened != u_frontend.closed) cover_gap_in_window++;
      if (stop_ack && fifo_write) fail("burst write while stop_ack is high");
      if (header_write && u_correlator.window_done) fail("header and window word in one cycle");
      if (u_frontend.admit && u_frontend.crossing_open) fail("admission while a crossing is open");
      if (u_frontend.head_close && u_frontend.accept && u_frontend.same_word) fail("two windows close in one word");
      // Only an exact case knows which starts the front end admits
      if (exact != 0 && cycle < row_count && row_held[cycle] && cfg_take_allowed) begin
        fail("set allowed while a word of an admitted crossing is still to be taken");
      end
      if (cycle < row_count && row_after_end[cycle] && !row_held[cycle] && cfg_take_allowed) cover_take_after_end++;
      // The first cycle after a crossing's last word is taken must allow the
      // set, unless a start is at the pins or being read. A crossing that a
      // stop ends keeps the set one cycle longer.
      if (exact != 0 && cycle < row_count && row_after_end[cycle] && !row_held[cycle] && !cfg_take_allowed &&
          !(cycle >= 2 && row_stop[cycle-2]) &&
          !(u_frontend.pin_rise || u_frontend.read_start || u_frontend.d1_read || u_frontend.d2_read ||
            u_frontend.d3_read)) begin
        fail("set held in the first cycle after a crossing's last word is taken");
      end
    end
  end

  // Check the stop handshake
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (stop_req_prev && !stop_req) begin
        stop_fall_cycle = cycle;
        if (!stop_ack) fail("stimulus lowered stop_req before stop_ack");
      end
      if (!stop_ack_prev && stop_ack) begin
        acks++;
        if (!stop_req) fail("stop_ack rose without a request");
      end
      if (stop_ack_prev && !stop_ack && stop_fall_cycle >= 0 && cycle - stop_fall_cycle != 3) begin
        fail($sformatf("stop_ack fell %0d edges after stop_req", cycle - stop_fall_cycle));
      end
      stop_ack_prev = stop_ack;
      stop_req_prev = stop_req;
    end
  end

  // Stop the clock for a while once a stop is acknowledged
  always @(posedge stop_ack) begin
    if (rst_n && stop_req) begin
      #1 clk_run = 1'b0;
      #200 clk_run = 1'b1;
    end
  end

  // Run the case
  initial begin
    string dir;
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case=DIR");
    load_case(dir);
    $display("case %s: %0d rows, %0d expected words, %0d windows", dir, row_count, word_count,
             NUM_WINDOWS);
    repeat (3) @(posedge clk);
    if (stop_ack !== 1'b1) fail("stop_ack low during reset");
    #1 rst_n = 1'b1;

    while (cycle < row_count + 40) begin
      @(posedge clk);
    end

    if (seen != word_count && exact != 0) fail($sformatf("%0d words written, %0d expected", seen, word_count));
    if (exact != 0) begin
      if (smp_status[31:16] !== expect_admitted) fail("admitted count");
      if (smp_status[47:32] !== expect_dropped) fail("dropped count");
      if (smp_status[63:48] !== expect_aborted) fail("aborted count");
      if (smp_status[15:8] !== expect_spiral) fail("spiral index");
      if (int'(smp_status[0]) != expect_armed) fail("armed flag");
    end
    if (header_drops + int'(u_frontend.drops_since) != int'(smp_status[47:32])) begin
      fail($sformatf("headers count %0d drops, SMP_DROPS %0d", header_drops, smp_status[47:32]));
    end
    if (u_frontend.owed != '0) fail("words still owed at the end");
    $display("status: admitted %0d dropped %0d aborted %0d spiral %0d armed %0d",
             smp_status[31:16], smp_status[47:32], smp_status[63:48], smp_status[15:8], smp_status[0]);
    $display("words %0d, largest header latency %0d cycles, burst buffer peak %0d words, %0d stops", seen,
             latency_max, fifo_peak, acks);
    $display("cover: %0d same-word windows, %0d marks at sample 7, %0d aborts with open windows, %0d by a stop, %0d unarmed starts, %0d gaps inside windows, %0d takes allowed right after a crossing's last word",
             cover_same_word, cover_mark_last, cover_open_abort, cover_stop_abort, cover_unread, cover_gap_in_window,
             cover_take_after_end);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "case %s failed", dir);
    $finish;
  end

endmodule
