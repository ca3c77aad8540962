// Sample configuration set

module ssw_smp_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apply_req,
  output logic        apply_ack,
  output logic        apply_seen,
  input  logic        held_enable,
  input  logic [15:0] held_sync_pattern,
  input  logic [9:0]  held_sync_threshold,
  input  logic [7:0]  held_sync_holdoff,
  input  logic [11:0] held_window_length,
  input  logic [23:0] held_osc_step,
  input  logic [7:0]  held_spiral_next,

  input  logic        cfg_take_allowed,
  output logic        cfg_taken,
  output logic        cfg_enable,
  output logic [15:0] cfg_sync_pattern,
  output logic [9:0]  cfg_sync_threshold,
  output logic [7:0]  cfg_sync_holdoff,
  output logic [11:0] cfg_window_length,
  output logic [23:0] cfg_osc_step,
  output logic [7:0]  cfg_spiral_next
);

  logic req_sync;
  logic take;

  ssw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_req),
    .q     (req_sync)
  );

  // Return the request level to the ring
  assign apply_seen = req_sync;

  // Take the held set once per request, between crossings
  assign take = req_sync && !apply_ack && cfg_take_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
    end else if (take) begin
      apply_ack <= 1'b1;
    end else if (!req_sync) begin
      apply_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_taken <= 1'b0;
    end else begin
      cfg_taken <= take;
    end
  end

  // Gate the configuration clock
  logic cfg_clk;

  ssw_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_sync_pattern   <= '0;
      cfg_sync_threshold <= 10'h1ff;
      cfg_sync_holdoff   <= 8'd2;
      cfg_window_length  <= 12'd64;
      cfg_osc_step       <= '0;
      cfg_spiral_next    <= '0;
    end else begin
      cfg_enable         <= held_enable;
      cfg_sync_pattern   <= held_sync_pattern;
      cfg_sync_threshold <= held_sync_threshold;
      cfg_sync_holdoff   <= held_sync_holdoff;
      cfg_window_length  <= held_window_length;
      cfg_osc_step       <= held_osc_step;
      cfg_spiral_next    <= held_spiral_next;
    end
  end

endmodule
