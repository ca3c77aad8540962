// Burst window correlator

module ssw_correlator #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [23:0]                    cfg_osc_step,

  input  logic                           word_valid,
  input  logic [47:0]                    word_data,
  input  logic                           phase_restart,

  input  logic                           win_word,
  input  logic                           win_open,
  input  logic [$clog2(NUM_WINDOWS)-1:0] win_open_lane,
  input  logic [2:0]                     win_open_mark,
  input  logic [2:0]                     win_open_last,
  input  logic                           win_close,
  input  logic [$clog2(NUM_WINDOWS)-1:0] win_close_lane,
  input  logic [2:0]                     win_close_last,
  input  logic                           win_abort,

  input  logic                           header_write,
  input  logic [31:0]                    header_i,
  input  logic [7:0]                     header_q,

  output logic                           fifo_write,
  output logic [31:0]                    fifo_data_i,
  output logic [31:0]                    fifo_data_q
);

  // Oscillator
  logic [23:0] step2;
  logic [23:0] step4;
  logic [23:0] step8;
  logic [23:0] step_inverse;
  logic [16:0] start_low [8];
  logic [7:0]  start_high [8];
  logic [7:0]  phase_index [8];
  logic        phase_clk;

  // Reference lookup
  logic [6:0]  cos_mag [8];
  logic        cos_neg [8];
  logic [6:0]  sin_mag [8];
  logic        sin_neg [8];
  logic [47:0] sample;
  logic [55:0] ref_cos_mag;
  logic [7:0]  ref_cos_neg;
  logic [55:0] ref_sin_mag;
  logic [7:0]  ref_sin_pos;

  // Products and prefix sums
  logic [103:0] product_i;
  logic [103:0] product_q;
  logic [127:0] prefix_i;
  logic [127:0] prefix_q;
  logic signed [15:0] sum_i [8];
  logic signed [15:0] sum_q [8];

  // Shares of the word
  logic signed [15:0] part_open_i;
  logic signed [15:0] part_open_q;
  logic signed [15:0] part_close_i;
  logic signed [15:0] part_close_q;
  logic signed [15:0] part_full_i;
  logic signed [15:0] part_full_q;
  logic               part_open_clk;
  logic               part_close_clk;

  // Lanes
  logic [NUM_WINDOWS-1:0] open_hit;
  logic [NUM_WINDOWS-1:0] close_hit;
  logic [NUM_WINDOWS-1:0] done;
  logic signed [24:0]     acc_i [NUM_WINDOWS];
  logic signed [24:0]     acc_q [NUM_WINDOWS];
  logic signed [24:0]     window_i;
  logic signed [24:0]     window_q;
  logic                   window_done;

  // Form the start phases j * OSC_STEP of the eight samples. Each phase is
  // kept as a low part, an 8-bit high part and the carry still owed to the
  // high part, so that no carry runs over all 24 bits in one cycle.
  assign step2 = {cfg_osc_step[22:0], 1'b0};
  assign step4 = {cfg_osc_step[21:0], 2'b0};
  assign step8 = {cfg_osc_step[20:0], 3'b0};
  assign step_inverse = ~cfg_osc_step;

  assign start_low[0] = '0;
  assign start_high[0] = '0;
  assign start_low[1] = {1'b0, cfg_osc_step[15:0]};
  assign start_high[1] = cfg_osc_step[23:16];
  assign start_low[2] = {1'b0, step2[15:0]};
  assign start_high[2] = step2[23:16];
  assign start_low[3] = 17'(cfg_osc_step[15:0]) + 17'(step2[15:0]);
  assign start_high[3] = cfg_osc_step[23:16] + step2[23:16];
  assign start_low[4] = {1'b0, step4[15:0]};
  assign start_high[4] = step4[23:16];
  assign start_low[5] = 17'(cfg_osc_step[15:0]) + 17'(step4[15:0]);
  assign start_high[5] = cfg_osc_step[23:16] + step4[23:16];
  assign start_low[6] = 17'(step2[15:0]) + 17'(step4[15:0]);
  assign start_high[6] = step2[23:16] + step4[23:16];
  assign start_low[7] = 17'(step8[15:0]) + 17'(step_inverse[15:0]) + 17'd1;
  assign start_high[7] = step8[23:16] + step_inverse[23:16];

  // Gate the phase clock
  ssw_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_restart || word_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Hold the phases at the crossing start while the gate is low, so that
  // the start word finds them ready, and advance by eight steps per word.
  // The step is a multiple of eight, so the low three bits of a phase never
  // change and never carry: only bits 15:3 of the low part are kept.
  for (genvar j = 0; j < 8; j++) begin : g_phase
    logic [13:0] next_low;
    logic [12:0] phase_low;
    logic [7:0]  phase_high;
    logic        phase_carry;

    assign next_low = 14'(phase_low) + 14'(step8[15:3]);

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_low <= '0;
        phase_high <= '0;
        phase_carry <= 1'b0;
      end else if (phase_restart) begin
        phase_low <= start_low[j][15:3];
        phase_high <= start_high[j];
        phase_carry <= start_low[j][16];
      end else begin
        phase_low <= next_low[12:0];
        phase_high <= phase_high + step8[23:16] + 8'(phase_carry);
        phase_carry <= next_low[13];
      end
    end

    assign phase_index[j] = phase_high + 8'(phase_carry);
  end

  // Look up the reference
  for (genvar j = 0; j < 8; j++) begin : g_rom
    ssw_sine_rom u_rom (
      .phase   (phase_index[j]),
      .cos_mag (cos_mag[j]),
      .cos_neg (cos_neg[j]),
      .sin_mag (sin_mag[j]),
      .sin_neg (sin_neg[j])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      ref_cos_mag <= '0;
      ref_cos_neg <= '0;
      ref_sin_mag <= '0;
      ref_sin_pos <= '0;
    end else begin
      sample <= word_data;
      for (int j = 0; j < 8; j++) begin
        ref_cos_mag[7*j +: 7] <= cos_mag[j];
        ref_cos_neg[j] <= cos_neg[j];
        ref_sin_mag[7*j +: 7] <= sin_mag[j];
        ref_sin_pos[j] <= !sin_neg[j];
      end
    end
  end

  // Multiply a sample by a signed reference given as magnitude and sign
  function automatic logic [12:0] scale(input logic [5:0] x, input logic [6:0] mag, input logic neg);
    logic signed [5:0]  flipped;
    logic signed [12:0] product;
    // Invert the sample for a negative reference and add the magnitude back,
    // so that no negation is needed: (~x + 1) * mag = ~x * mag + mag
    flipped = x ^ {6{neg}};
    product = 13'(flipped) * signed'(13'(mag));
    return product + (neg ? 13'(mag) : 13'd0);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        product_i[13*j +: 13] <= scale(sample[6*j +: 6], ref_cos_mag[7*j +: 7], ref_cos_neg[j]);
        product_q[13*j +: 13] <= scale(sample[6*j +: 6], ref_sin_mag[7*j +: 7], ref_sin_pos[j]);
      end
    end
  end

  // Sum the products
  ssw_prefix_sum u_prefix_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .products (product_i),
    .sums     (prefix_i)
  );

  ssw_prefix_sum u_prefix_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .products (product_q),
    .sums     (prefix_q)
  );

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sum_i[j] = signed'(prefix_i[16*j +: 16]);
      sum_q[j] = signed'(prefix_q[16*j +: 16]);
    end
  end

  // Gate the share clocks
  ssw_clock_gate u_part_open_gate (
    .clk         (clk),
    .enable      (win_open),
    .test_enable (scan_en),
    .gated_clk   (part_open_clk)
  );

  ssw_clock_gate u_part_close_gate (
    .clk         (clk),
    .enable      (win_close),
    .test_enable (scan_en),
    .gated_clk   (part_close_clk)
  );

  // Form the shares of an opening window, a closing window and a full word
  always_ff @(posedge part_open_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_open_i <= '0;
      part_open_q <= '0;
    end else begin
      part_open_i <= sum_i[win_open_last] - sum_i[win_open_mark];
      part_open_q <= sum_q[win_open_last] - sum_q[win_open_mark];
    end
  end

  always_ff @(posedge part_close_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_close_i <= '0;
      part_close_q <= '0;
    end else begin
      part_close_i <= sum_i[win_close_last];
      part_close_q <= sum_q[win_close_last];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_full_i <= '0;
      part_full_q <= '0;
    end else begin
      part_full_i <= sum_i[7];
      part_full_q <= sum_q[7];
    end
  end

  // Accumulate in the lanes
  for (genvar k = 0; k < NUM_WINDOWS; k++) begin : g_lane
    assign open_hit[k] = win_open && (win_open_lane == $clog2(NUM_WINDOWS)'(k));
    assign close_hit[k] = win_close && (win_close_lane == $clog2(NUM_WINDOWS)'(k));

    ssw_corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .word         (win_word),
      .open_hit     (open_hit[k]),
      .close_hit    (close_hit[k]),
      .abort        (win_abort),
      .part_open_i  (part_open_i),
      .part_open_q  (part_open_q),
      .part_close_i (part_close_i),
      .part_close_q (part_close_q),
      .part_full_i  (part_full_i),
      .part_full_q  (part_full_q),
      .done         (done[k]),
      .acc_i        (acc_i[k]),
      .acc_q        (acc_q[k])
    );
  end

  // Pick the window that closed; at most one closes per word
  always_comb begin
    window_i = '0;
    window_q = '0;
    for (int k = 0; k < NUM_WINDOWS; k++) begin
      window_i = window_i | (acc_i[k] & {25{done[k]}});
      window_q = window_q | (acc_q[k] & {25{done[k]}});
    end
  end

  assign window_done = |done;

  // Write a window word or a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= window_done || header_write;
    end
  end

  // Bits 31:25 of the Q word copy bit 24: a window sum has 25 bits and a
  // header's Q half 8
  logic signed [24:0] fifo_word_q;
  logic               fifo_data_clk;

  // Gate the word clock
  ssw_clock_gate u_fifo_data_gate (
    .clk         (clk),
    .enable      (window_done || header_write),
    .test_enable (scan_en),
    .gated_clk   (fifo_data_clk)
  );

  always_ff @(posedge fifo_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data_i <= '0;
      fifo_word_q <= '0;
    end else begin
      fifo_data_i <= header_write ? header_i : {1'b0, 31'(window_i)};
      fifo_word_q <= header_write ? {17'd0, header_q} : window_q;
    end
  end

  assign fifo_data_q = 32'(fifo_word_q);

endmodule
