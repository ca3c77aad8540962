// Flag synchronizer with remote clear

module ssw_flag_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_rst_n,
  input  logic d,
  output logic q
);

  logic first_rst_n;
  logic first;
  logic [STAGES-2:0] rest;

  // Clear the first stage from either reset so that a reset of the sending
  // domain drops the flag even while this clock is stopped. Only the
  // synchronized output is used.
  assign first_rst_n = rst_n & remote_rst_n;

  always_ff @(posedge clk or negedge first_rst_n) begin
    if (!first_rst_n) begin
      first <= 1'b0;
    end else begin
      first <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest <= '0;
    end else begin
      rest <= {rest[STAGES-3:0], first};
    end
  end

  assign q = rest[STAGES-2];

endmodule
