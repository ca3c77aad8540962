// Status snapshot source

module ssw_snapshot #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  input  logic             snap_req,
  output logic             snap_ack,
  output logic [WIDTH-1:0] snap_data
);

  logic req_sync;
  logic capture;

  // A reset of this domain acknowledges a pending request with the held
  // snapshot and waits for the request to fall before the next capture, so
  // that the ring never sees a second acknowledge for one request.
  ssw_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (req_sync)
  );

  assign capture = req_sync && !snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b1;
    end else if (capture) begin
      snap_ack <= 1'b1;
    end else if (!req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // Gate the snapshot clock
  logic snap_data_clk;

  ssw_clock_gate u_snap_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snap_data_clk)
  );

  // Hold the snapshot through a reset of this domain
  // These flops have no reset, so a reset that lands while the ring copies
  // them cannot change the data under it.
  always_ff @(posedge snap_data_clk) begin
    snap_data <= status;
  end

endmodule
