// Prefix sums of one word

module ssw_prefix_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [103:0] products,
  output logic [127:0] sums
);

  logic signed [12:0] product [8];

  logic signed [12:0] low0;
  logic signed [13:0] low1;
  logic signed [14:0] low2;
  logic signed [14:0] low3;
  logic signed [12:0] high0;
  logic signed [13:0] high1;
  logic signed [14:0] high2;
  logic signed [14:0] high3;

  logic signed [12:0] sum0;
  logic signed [13:0] sum1;
  logic signed [14:0] sum2;
  logic signed [14:0] sum3;
  logic signed [15:0] sum4;
  logic signed [15:0] sum5;
  logic signed [15:0] sum6;
  logic signed [15:0] sum7;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product[j] = signed'(products[13*j +: 13]);
    end
  end

  // Stage 1: prefix sums within each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low0 <= '0;
      low1 <= '0;
      low2 <= '0;
      low3 <= '0;
      high0 <= '0;
      high1 <= '0;
      high2 <= '0;
      high3 <= '0;
    end else begin
      low0 <= product[0];
      low1 <= 14'(product[0]) + 14'(product[1]);
      low2 <= 15'(product[0]) + 15'(product[1]) + 15'(product[2]);
      low3 <= 15'(product[0]) + 15'(product[1]) + 15'(product[2]) + 15'(product[3]);
      high0 <= product[4];
      high1 <= 14'(product[4]) + 14'(product[5]);
      high2 <= 15'(product[4]) + 15'(product[5]) + 15'(product[6]);
      high3 <= 15'(product[4]) + 15'(product[5]) + 15'(product[6]) + 15'(product[7]);
    end
  end

  // Stage 2: carry the lower half into the upper half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum0 <= '0;
      sum1 <= '0;
      sum2 <= '0;
      sum3 <= '0;
      sum4 <= '0;
      sum5 <= '0;
      sum6 <= '0;
      sum7 <= '0;
    end else begin
      sum0 <= low0;
      sum1 <= low1;
      sum2 <= low2;
      sum3 <= low3;
      sum4 <= 16'(low3) + 16'(high0);
      sum5 <= 16'(low3) + 16'(high1);
      sum6 <= 16'(low3) + 16'(high2);
      sum7 <= 16'(low3) + 16'(high3);
    end
  end

  assign sums = {sum7, sum6, sum5, sum4, 16'(sum3), 16'(sum2), 16'(sum1), 16'(sum0)};

endmodule
