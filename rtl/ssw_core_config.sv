// Core configuration set

module ssw_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apply_req,
  output logic        apply_ack,
  output logic        apply_seen,
  input  logic        held_learn,
  input  logic        held_loop,
  input  logic [3:0]  held_kp,
  input  logic [3:0]  held_ki,
  input  logic [31:0] held_freq_base,

  input  logic        cfg_take_allowed,
  output logic        cfg_taken,
  output logic        cfg_learn,
  output logic        cfg_loop,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [31:0] cfg_freq_base
);

  logic req_sync;
  logic take;
  logic take_clk;

  ssw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_req),
    .q     (req_sync)
  );

  // Return the request level to the ring
  assign apply_seen = req_sync;

  // Take the held set once per request, between records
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

  // Load the held set
  ssw_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_learn     <= 1'b0;
      cfg_loop      <= 1'b0;
      cfg_kp        <= '0;
      cfg_ki        <= '0;
      cfg_freq_base <= '0;
    end else begin
      cfg_learn     <= held_learn;
      cfg_loop      <= held_loop;
      cfg_kp        <= held_kp;
      cfg_ki        <= held_ki;
      cfg_freq_base <= held_freq_base;
    end
  end

endmodule
