// Correlator window lane

module ssw_corr_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               word,
  input  logic               open_hit,
  input  logic               close_hit,
  input  logic               abort,
  input  logic signed [15:0] part_open_i,
  input  logic signed [15:0] part_open_q,
  input  logic signed [15:0] part_close_i,
  input  logic signed [15:0] part_close_q,
  input  logic signed [15:0] part_full_i,
  input  logic signed [15:0] part_full_q,
  output logic               done,
  output logic signed [24:0] acc_i,
  output logic signed [24:0] acc_q
);

  logic               active;
  logic               load_open;
  logic               add_close;
  logic               add_full;
  logic               closing;
  logic signed [15:0] addend_i;
  logic signed [15:0] addend_q;
  logic               acc_clk;

  // Follow the window from its opening word to its closing word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (open_hit || active) && !close_hit && !abort;
    end
  end

  // Select this word's share
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open <= 1'b0;
      add_close <= 1'b0;
      add_full <= 1'b0;
      closing <= 1'b0;
      done <= 1'b0;
    end else begin
      load_open <= open_hit;
      add_close <= close_hit && !open_hit;
      add_full <= active && word && !open_hit && !close_hit;
      closing <= close_hit;
      done <= closing;
    end
  end

  assign addend_i = load_open ? part_open_i : (add_close ? part_close_i : part_full_i);
  assign addend_q = load_open ? part_open_q : (add_close ? part_close_q : part_full_q);

  // Gate the accumulator clock
  ssw_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (load_open || add_close || add_full),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // Accumulate; 25 bits hold any window of up to 4,095 samples
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= (load_open ? 25'sd0 : acc_i) + 25'(addend_i);
      acc_q <= (load_open ? 25'sd0 : acc_q) + 25'(addend_q);
    end
  end

endmodule
