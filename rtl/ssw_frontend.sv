// Sample front end

module ssw_frontend #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [47:0]                    smp_data,
  input  logic                           smp_gate,
  input  logic                           smp_valid,
  input  logic                           stop_req,
  output logic                           stop_ack,

  input  logic                           cfg_enable,
  input  logic [15:0]                    cfg_sync_pattern,
  input  logic [9:0]                     cfg_sync_threshold,
  input  logic [7:0]                     cfg_sync_holdoff,
  input  logic [11:0]                    cfg_window_length,
  input  logic [7:0]                     cfg_spiral_next,
  input  logic                           cfg_taken,
  output logic                           cfg_take_allowed,

  input  logic [8:0]                     fifo_free,
  input  logic                           reader_ready,
  input  logic                           fifo_write,

  output logic [63:0]                    smp_status,

  output logic                           word_valid,
  output logic [47:0]                    word_data,
  output logic                           phase_restart,

  output logic                           win_word,
  output logic                           win_open,
  output logic [$clog2(NUM_WINDOWS)-1:0] win_open_lane,
  output logic [2:0]                     win_open_mark,
  output logic [2:0]                     win_open_last,
  output logic                           win_close,
  output logic [$clog2(NUM_WINDOWS)-1:0] win_close_lane,
  output logic [2:0]                     win_close_last,
  output logic                           win_abort,

  output logic                           header_write,
  output logic [31:0]                    header_i,
  output logic [7:0]                     header_q
);

  localparam int LANE_BITS = $clog2(NUM_WINDOWS);
  localparam int COUNT_BITS = $clog2(NUM_WINDOWS + 1);
  localparam int OWED_BITS = $clog2(2 * NUM_WINDOWS + 3);
  localparam logic [COUNT_BITS-1:0] ALL_WINDOWS = COUNT_BITS'(NUM_WINDOWS);
  localparam logic [COUNT_BITS-1:0] LAST_WINDOW = COUNT_BITS'(NUM_WINDOWS - 1);
  localparam logic [OWED_BITS-1:0] CROSSING_WORDS = OWED_BITS'(NUM_WINDOWS + 1);

  // The last word taken before a stop writes its header 8 cycles after the
  // stop is seen, and the burst buffer publishes it one edge later.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // Stop request
  logic       stop_seen;
  logic [3:0] stop_cycles;
  logic       stop_start;

  // Input stage
  logic [47:0] in_data;
  logic        in_gate;
  logic        in_valid;
  logic        in_stop;

  // Gate history and arming
  logic prev_gate;
  logic last_gate;
  logic pin_rise;
  logic armed;
  logic read_start;

  // Mark detector
  logic [47:0]        previous_word;
  logic [41:0]        earlier_word;
  logic [137:0]       span;
  logic [11:0]        threshold_row;
  logic [7:0]         over_in;
  logic signed [9:0]  metric_next [8];
  logic signed [9:0]  metric [8];
  logic signed [10:0] threshold_next;
  logic signed [10:0] threshold_adjusted;
  logic [7:0]         over_next;
  logic [4:0]         pattern_ones;
  logic [7:0]         over;
  logic               mark_found;
  logic [2:0]         mark_position;

  // Slot flags along the detector
  logic d1_valid, d1_gate, d1_read, d1_stop;
  logic d2_valid, d2_gate, d2_read, d2_stop;
  logic d3_valid, d3_gate, d3_read, d3_stop;

  // Crossing state
  logic                  crossing_open;
  logic                  space_ok;
  logic [OWED_BITS-1:0]  owed;
  logic [COUNT_BITS-1:0] opened;
  logic [COUNT_BITS-1:0] closed;
  logic [7:0]            holdoff;
  logic [9:0]            word_count;
  // Every row loads on its own gated clock, which the simulator reports as
  // several clocks driving one array.
  /* verilator lint_off MULTIDRIVEN */
  logic [9:0]            stamp [NUM_WINDOWS];
  logic [2:0]            last_sample [NUM_WINDOWS];
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]            spiral;
  logic [7:0]            crossing_spiral;

  // Control decisions
  logic        admit;
  logic        drop;
  logic        live;
  logic        abort;
  logic        accept;
  logic [11:0] length;
  logic [7:0]  hold_words;
  logic [3:0]  mark_tail;
  logic [9:0]  words_ahead;
  logic        same_word;
  logic [9:0]  head_stamp;
  logic [2:0]  head_last;
  logic        head_close;
  logic        close_now;
  logic [2:0]  close_last;
  logic        complete;
  logic        end_now;
  logic [OWED_BITS-1:0] owed_release;

  // Set of the third detector stage
  logic        set_at_d3;
  logic [1:0]  taken_delay;
  logic [11:0] length_d3;
  logic [7:0]  hold_words_d3;

  // End of the open crossing among the taken words
  logic [2:0]  words_in_flight;
  logic        gate_low_in_flight;
  logic        last_close_in_flight;
  logic        end_in_flight;

  // Marks of the words behind the third stage
  logic [6:0]  fits_in_word;
  logic        found_d2;
  logic [2:0]  position_d2;
  logic        found_d1;
  logic [2:0]  position_d1;

  // The open crossing's windows followed through those words
  logic [7:0]            hold_after_d3;
  logic [7:0]            hold_after_d2;
  logic [7:0]            hold_after_d1;
  logic [COUNT_BITS-1:0] opened_after_d3;
  logic [COUNT_BITS-1:0] opened_after_d2;
  logic [COUNT_BITS-1:0] opened_after_d1;
  logic                  accept_d2;
  logic                  accept_d1;
  logic                  last_at_d3;
  logic                  last_at_d2;
  logic                  last_at_d1;
  logic                  last_at_in;
  logic [2:0]            words_from_d2;
  logic [2:0]            words_from_d1;
  logic                  last_opens_in_flight;

  // Crossing end and header
  logic                  end_valid;
  logic                  end_aborted;
  logic [COUNT_BITS-1:0] end_windows;
  logic                  header_abort_due;
  logic                  header_complete_due;
  logic                  header_complete_wait;

  // Counters
  logic [15:0] admitted_count;
  logic [15:0] dropped_count;
  logic [15:0] aborted_count;
  logic [7:0]  drops_since;

  // Synchronize the stop request
  ssw_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_seen)
  );

  // Count the cycles since the stop was seen
  logic stop_cycles_clk;

  ssw_clock_gate u_stop_cycles_gate (
    .clk         (clk),
    .enable      (!stop_seen || (stop_cycles != DRAIN_CYCLES)),
    .test_enable (scan_en),
    .gated_clk   (stop_cycles_clk)
  );

  always_ff @(posedge stop_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_cycles <= DRAIN_CYCLES;
    end else if (!stop_seen) begin
      stop_cycles <= 4'd0;
    end else begin
      stop_cycles <= stop_cycles + 4'd1;
    end
  end

  assign stop_start = stop_seen && (stop_cycles == 4'd0);

  // Acknowledge once the write pipeline has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_ack <= 1'b1;
    end else begin
      stop_ack <= stop_seen && (stop_cycles == DRAIN_CYCLES);
    end
  end

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_gate <= 1'b0;
      in_valid <= 1'b0;
      in_stop <= 1'b0;
    end else begin
      in_data <= smp_data;
      in_gate <= smp_gate;
      in_valid <= smp_valid && !stop_seen;
      in_stop <= stop_start;
    end
  end

  // Gate the taken word registers
  logic taken_clk;

  ssw_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  // Track the gate of the last taken word
  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_gate <= 1'b0;
    end else begin
      prev_gate <= in_gate;
    end
  end

  assign last_gate = in_valid ? in_gate : prev_gate;
  assign read_start = in_valid && in_gate && !prev_gate && armed && cfg_enable;
  assign phase_restart = !last_gate;

  // A start at the pins would read the set one cycle before it enters the
  // input register, through the oscillator, so keep the set still for it.
  assign pin_rise = smp_valid && smp_gate && !last_gate;
  assign cfg_take_allowed = !((crossing_open && !end_in_flight) || pin_rise || read_start ||
                              d1_read || d2_read || d3_read);

  // Find whether the word that ends the open crossing is already taken: a
  // gate-low word or a stop slot ahead of the third detector stage, or the
  // word that closes the last window. That window may still have its mark in
  // a word behind the third stage, so the marks of those words are taken from
  // the detector stages they are in.
  assign words_in_flight = 3'(in_valid) + 3'(d1_valid) + 3'(d2_valid) + 3'(d3_valid);
  assign gate_low_in_flight = (in_valid && !in_gate) || in_stop ||
                              (d1_valid && !d1_gate) || d1_stop ||
                              (d2_valid && !d2_gate) || d2_stop ||
                              (d3_valid && !d3_gate) || d3_stop;
  assign last_close_in_flight = (opened == ALL_WINDOWS) &&
                                ((stamp[NUM_WINDOWS-1] - word_count) < 10'(words_in_flight));
  assign end_in_flight = gate_low_in_flight || last_close_in_flight || last_opens_in_flight;

  // Arm on an apply, disarm on a stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (stop_start) begin
      armed <= 1'b0;
    end else if (cfg_taken) begin
      armed <= 1'b1;
    end
  end

  assign word_valid = in_valid;
  assign word_data = in_data;

  // Keep the two previous taken words
  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      earlier_word <= '0;
    end else begin
      previous_word <= in_data;
      earlier_word <= previous_word[47:6];
    end
  end

  // Sample i of the three-word view, for i = 1 to 23, is span[6*(i-1) +: 6]
  assign span = {in_data, previous_word, earlier_word};

  // Pick the lowest offset over the threshold
  function automatic logic [2:0] lowest_over(input logic [7:0] flags);
    logic [2:0] position;
    position = 3'd7;
    for (int j = 6; j >= 0; j--) begin
      if (flags[j]) begin
        position = 3'(j);
      end
    end
    return position;
  endfunction

  // Detector stage 1: the metric of each offset, in one tree per offset.
  // Each tap enters with 32 added, so that every row is positive, and the
  // threshold less that 512 enters as a row of its own, so that the sign of
  // the tree gives the input word's marks in the cycle it is taken. The
  // threshold is added back for the metric.
  assign threshold_row = 12'(-(13'(threshold_adjusted) + 13'sd512));

  for (genvar j = 0; j < 8; j++) begin : g_offset
    logic [16:0][11:0] rows;
    logic [11:0]       tree_sum;
    logic [11:0]       tree_carry;
    logic [11:0]       total;

    // Invert a sample where the pattern bit is 0; the missing +1 per
    // inverted tap is taken out of the threshold instead.
    for (genvar k = 0; k < 16; k++) begin : g_tap
      assign rows[k] = 12'(span[6*(j+k) +: 6] ^ {cfg_sync_pattern[k], {5{~cfg_sync_pattern[k]}}});
    end

    assign rows[16] = threshold_row;

    ssw_csa_tree #(
      .ROWS  (17),
      .WIDTH (12)
    ) u_metric_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    assign total = tree_sum + tree_carry;
    assign over_in[j] = !total[11];
    assign metric_next[j] = signed'(10'(total + 12'(threshold_adjusted)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        metric[j] <= '0;
      end
    end else begin
      metric <= metric_next;
    end
  end

  // Move the inverted taps into the threshold
  always_comb begin
    pattern_ones = '0;
    for (int k = 0; k < 16; k++) begin
      pattern_ones = pattern_ones + 5'(cfg_sync_pattern[k]);
    end
  end

  assign threshold_next = 11'(signed'(cfg_sync_threshold)) - 11'sd16 + 11'(pattern_ones);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_adjusted <= '0;
    end else begin
      threshold_adjusted <= threshold_next;
    end
  end

  // Detector stage 2: compare the metric of each offset
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      over_next[j] = 11'(metric[j]) >= threshold_adjusted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over <= '0;
    end else begin
      over <= over_next;
    end
  end

  // Detector stage 3: the lowest offset over the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_found <= 1'b0;
      mark_position <= '0;
    end else begin
      mark_found <= |over;
      mark_position <= 3'd7;
      for (int j = 6; j >= 0; j--) begin
        if (over[j]) begin
          mark_position <= 3'(j);
        end
      end
    end
  end

  // Carry the slot flags alongside the detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_gate <= 1'b0;
      d1_read <= 1'b0;
      d1_stop <= 1'b0;
      d2_valid <= 1'b0;
      d2_gate <= 1'b0;
      d2_read <= 1'b0;
      d2_stop <= 1'b0;
      d3_valid <= 1'b0;
      d3_gate <= 1'b0;
      d3_read <= 1'b0;
      d3_stop <= 1'b0;
    end else begin
      d1_valid <= in_valid;
      d1_gate <= in_gate;
      d1_read <= read_start;
      d1_stop <= in_stop;
      d2_valid <= d1_valid;
      d2_gate <= d1_gate;
      d2_read <= d1_read;
      d2_stop <= d1_stop;
      d3_valid <= d2_valid;
      d3_gate <= d2_gate;
      d3_read <= d2_read;
      d3_stop <= d2_stop;
    end
  end

  // Decide admission and abort
  assign admit = d3_read && reader_ready && space_ok;
  assign drop = d3_read && !admit;
  assign live = crossing_open && d3_valid && d3_gate;
  assign abort = crossing_open && ((d3_valid && !d3_gate) || d3_stop);

  // Accept a mark outside the holdoff
  assign accept = (live || admit) && mark_found && (holdoff == 8'd0) && (opened != ALL_WINDOWS);

  // Move the window length and holdoff into the third stage with the first
  // word taken under the new set, three edges after the take, so that the
  // last words of a crossing that ended before the take keep its own set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[0], cfg_taken};
    end
  end

  assign set_at_d3 = taken_delay[1];

  logic set_d3_clk;

  ssw_clock_gate u_set_d3_gate (
    .clk         (clk),
    .enable      (set_at_d3),
    .test_enable (scan_en),
    .gated_clk   (set_d3_clk)
  );

  always_ff @(posedge set_d3_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_d3 <= 12'd64;
      hold_words_d3 <= 8'd2;
    end else begin
      length_d3 <= {cfg_window_length[11:1], cfg_window_length[0] || (cfg_window_length == 12'd0)};
      hold_words_d3 <= (cfg_sync_holdoff[7:1] == 7'd0) ? 8'd2 : cfg_sync_holdoff;
    end
  end

  // Find where the new window ends
  assign length = length_d3;
  assign hold_words = hold_words_d3;
  assign mark_tail = {1'b0, mark_position} + {1'b0, length[2:0]};
  assign words_ahead = {1'b0, length[11:3]} + 10'(mark_tail[3]);
  assign same_word = (length[11:3] == 9'd0) && !mark_tail[3];

  // Count the words from a mark word to the word that closes its window
  function automatic logic [9:0] close_words(input logic [2:0] position, input logic [11:0] window);
    logic [3:0] tail;
    tail = {1'b0, position} + {1'b0, window[2:0]};
    return {1'b0, window[11:3]} + 10'(tail[3]);
  endfunction

  // Find the marks of the words in the second and first detector stages and
  // in the input register, as the third stage will see them. A mark in the
  // input register matters only if its window closes in the same word, which
  // a window of at least one sample cannot do from offset 7. The input word's
  // marks use the threshold of the cycle before, which differs from its own
  // only right after a take, when no take can follow.
  for (genvar j = 0; j < 7; j++) begin : g_fits
    assign fits_in_word[j] = (close_words(3'(j), length) == 10'd0);
  end

  assign found_d2 = |over;
  assign position_d2 = lowest_over(over);
  assign found_d1 = |over_next;
  assign position_d1 = lowest_over(over_next);

  // Follow the holdoff and the open window count through those words. A
  // gate-low word or a stop among them ends the crossing anyway, so each word
  // is taken as live.
  assign hold_after_d3 = accept ? hold_words :
                         (live && (holdoff != 8'd0)) ? holdoff - 8'd1 : holdoff;
  assign opened_after_d3 = opened + COUNT_BITS'(accept);
  assign accept_d2 = d2_valid && found_d2 && (hold_after_d3 == 8'd0) && (opened_after_d3 != ALL_WINDOWS);
  assign hold_after_d2 = accept_d2 ? hold_words :
                         (d2_valid && (hold_after_d3 != 8'd0)) ? hold_after_d3 - 8'd1 : hold_after_d3;
  assign opened_after_d2 = opened_after_d3 + COUNT_BITS'(accept_d2);
  assign accept_d1 = d1_valid && found_d1 && (hold_after_d2 == 8'd0) && (opened_after_d2 != ALL_WINDOWS);
  assign hold_after_d1 = accept_d1 ? hold_words :
                         (d1_valid && (hold_after_d2 != 8'd0)) ? hold_after_d2 - 8'd1 : hold_after_d2;
  assign opened_after_d1 = opened_after_d2 + COUNT_BITS'(accept_d1);

  // Find whether the last window opens on one of these words and closes on
  // a word already taken
  assign words_from_d2 = 3'(d2_valid) + 3'(d1_valid) + 3'(in_valid);
  assign words_from_d1 = 3'(d1_valid) + 3'(in_valid);
  assign last_at_d3 = accept && (opened == LAST_WINDOW) && (words_ahead < 10'(words_in_flight));
  assign last_at_d2 = accept_d2 && (opened_after_d3 == LAST_WINDOW) &&
                      (close_words(position_d2, length) < 10'(words_from_d2));
  assign last_at_d1 = accept_d1 && (opened_after_d2 == LAST_WINDOW) &&
                      (close_words(position_d1, length) < 10'(words_from_d1));
  assign last_at_in = |(over_in[6:0] & fits_in_word) && in_valid && (hold_after_d1 == 8'd0) &&
                      (opened_after_d1 == LAST_WINDOW);
  assign last_opens_in_flight = last_at_d3 || last_at_d2 || last_at_d1 || last_at_in;

  // Look up the oldest open window; windows close in the order they open
  always_comb begin
    head_stamp = '0;
    head_last = '0;
    for (int k = 0; k < NUM_WINDOWS; k++) begin
      if (closed == COUNT_BITS'(k)) begin
        head_stamp = stamp[k];
        head_last = last_sample[k];
      end
    end
  end

  assign head_close = live && (closed != opened) && (head_stamp == word_count);
  assign close_now = head_close || (accept && same_word);
  assign close_last = head_close ? head_last : mark_tail[2:0];
  assign complete = close_now && (closed == LAST_WINDOW);
  assign end_now = abort || complete;
  assign owed_release = abort ? OWED_BITS'(ALL_WINDOWS - closed) : '0;

  // Open and close windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_open <= 1'b0;
    end else if (admit) begin
      crossing_open <= 1'b1;
    end else if (end_now) begin
      crossing_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= '0;
    end else if (end_now) begin
      opened <= '0;
    end else if (accept) begin
      opened <= opened + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
    end else if (end_now) begin
      closed <= '0;
    end else if (close_now) begin
      closed <= closed + 1'b1;
    end
  end

  // Gate the holdoff counter
  logic holdoff_clk;

  ssw_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (end_now || accept || (live && (holdoff != 8'd0))),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (end_now) begin
      holdoff <= '0;
    end else if (accept) begin
      holdoff <= hold_words;
    end else begin
      holdoff <= holdoff - 8'd1;
    end
  end

  // Count the detector words
  logic word_count_clk;

  ssw_clock_gate u_word_count_gate (
    .clk         (clk),
    .enable      (d3_valid),
    .test_enable (scan_en),
    .gated_clk   (word_count_clk)
  );

  always_ff @(posedge word_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 10'd1;
    end
  end

  // Store the end of each window in its own row
  logic [NUM_WINDOWS-1:0] window_clk;

  for (genvar k = 0; k < NUM_WINDOWS; k++) begin : g_window
    ssw_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (accept && (opened == COUNT_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (window_clk[k])
    );

    always_ff @(posedge window_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stamp[k] <= '0;
        last_sample[k] <= '0;
      end else begin
        stamp[k] <= word_count + words_ahead;
        last_sample[k] <= mark_tail[2:0];
      end
    end
  end

  // Command the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_word <= 1'b0;
      win_open <= 1'b0;
      win_close <= 1'b0;
      win_abort <= 1'b0;
    end else begin
      win_word <= live;
      win_open <= accept;
      win_close <= close_now;
      win_abort <= abort;
    end
  end

  // Gate the open fields
  logic win_open_clk;

  ssw_clock_gate u_win_open_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (win_open_clk)
  );

  always_ff @(posedge win_open_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open_lane <= '0;
      win_open_mark <= '0;
      win_open_last <= '0;
    end else begin
      win_open_lane <= opened[LANE_BITS-1:0];
      win_open_mark <= mark_position;
      win_open_last <= same_word ? mark_tail[2:0] : 3'd7;
    end
  end

  // Gate the close fields
  logic win_close_clk;

  ssw_clock_gate u_win_close_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (win_close_clk)
  );

  always_ff @(posedge win_close_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_close_lane <= '0;
      win_close_last <= '0;
    end else begin
      win_close_lane <= closed[LANE_BITS-1:0];
      win_close_last <= close_last;
    end
  end

  // Reserve burst buffer words for admitted crossings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + (admit ? CROSSING_WORDS : '0) - owed_release - OWED_BITS'(fifo_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_ok <= 1'b0;
    end else begin
      // Count the words that an abort in this cycle releases as free for a
      // start in the next
      space_ok <= 10'(fifo_free) + 10'(owed_release) >= 10'(owed) + 10'(CROSSING_WORDS);
    end
  end

  // Count spiral indices
  logic spiral_clk;

  ssw_clock_gate u_spiral_gate (
    .clk         (clk),
    .enable      (cfg_taken || d3_read),
    .test_enable (scan_en),
    .gated_clk   (spiral_clk)
  );

  always_ff @(posedge spiral_clk or negedge rst_n) begin
    if (!rst_n) begin
      spiral <= '0;
    end else if (cfg_taken) begin
      spiral <= cfg_spiral_next;
    end else begin
      spiral <= spiral + 8'd1;
    end
  end

  // Keep the index of the admitted crossing for its header, since a set
  // taken after its last word may load the counter before the header is built
  logic crossing_spiral_clk;

  ssw_clock_gate u_crossing_spiral_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (crossing_spiral_clk)
  );

  always_ff @(posedge crossing_spiral_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_spiral <= '0;
    end else begin
      crossing_spiral <= spiral;
    end
  end

  // Close the crossing one cycle later so that the next crossing may start
  // while the header fields are taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= end_now;
    end
  end

  // Hold how the crossing ended
  logic end_clk;

  ssw_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_now),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_aborted <= 1'b0;
      end_windows <= '0;
    end else begin
      end_aborted <= abort;
      end_windows <= abort ? closed : ALL_WINDOWS;
    end
  end

  // Count admitted crossings
  logic admitted_count_clk;

  ssw_clock_gate u_admitted_count_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (admitted_count_clk)
  );

  always_ff @(posedge admitted_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted_count <= '0;
    end else begin
      admitted_count <= admitted_count + 16'd1;
    end
  end

  // Count dropped crossings
  logic dropped_count_clk;

  ssw_clock_gate u_dropped_count_gate (
    .clk         (clk),
    .enable      (drop),
    .test_enable (scan_en),
    .gated_clk   (dropped_count_clk)
  );

  always_ff @(posedge dropped_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // Count aborted crossings
  logic aborted_count_clk;

  ssw_clock_gate u_aborted_count_gate (
    .clk         (clk),
    .enable      (end_valid && end_aborted),
    .test_enable (scan_en),
    .gated_clk   (aborted_count_clk)
  );

  always_ff @(posedge aborted_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_count <= '0;
    end else begin
      aborted_count <= aborted_count + 16'd1;
    end
  end

  // Count drops since the last header
  logic drops_since_clk;

  ssw_clock_gate u_drops_since_gate (
    .clk         (clk),
    .enable      (end_valid || (drop && (drops_since != 8'hff))),
    .test_enable (scan_en),
    .gated_clk   (drops_since_clk)
  );

  always_ff @(posedge drops_since_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_since <= '0;
    end else if (end_valid) begin
      drops_since <= {7'd0, drop};
    end else begin
      drops_since <= drops_since + 8'd1;
    end
  end

  // Build the header
  logic header_clk;

  ssw_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_i <= '0;
      header_q <= '0;
    end else begin
      header_i <= {1'b1, end_aborted, drops_since, 6'(end_windows), admitted_count - 16'd1};
      header_q <= crossing_spiral;
    end
  end

  // Write an aborted header in its own slot and a complete one after the
  // last window word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_abort_due <= 1'b0;
      header_complete_due <= 1'b0;
      header_complete_wait <= 1'b0;
      header_write <= 1'b0;
    end else begin
      header_abort_due <= end_valid && end_aborted;
      header_complete_due <= end_valid && !end_aborted;
      header_complete_wait <= header_complete_due;
      header_write <= header_abort_due || header_complete_wait;
    end
  end

  assign smp_status = {aborted_count, dropped_count, admitted_count, spiral, 4'd0,
                       reader_ready, crossing_open, stop_ack, armed};

endmodule
