// Vectoring CORDIC

module ssw_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  in_tag,
  input  logic [27:0] in_i,
  input  logic [27:0] in_q,
  output logic [1:0]  out_tag,
  output logic [15:0] out_phase,
  output logic [27:0] out_magnitude,
  output logic        header_ahead
);

  // Tags travel with the data: 0 empty, 1 window, 2 first window, 3 header
  localparam logic [1:0] TAG_HEADER = 2'd3;
  localparam int ITERATIONS = 16;
  localparam int STAGES = ITERATIONS + 1;

  // Angles atan(2^-i) in units of 2^-16 turn
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  logic [1:0]         tag [STAGES];
  logic signed [27:0] x   [STAGES];
  logic signed [27:0] y   [STAGES];
  logic [15:0]        z   [STAGES];

  // Shift the tags every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        tag[s] <= 2'd0;
      end
    end else begin
      tag[0] <= in_tag;
      for (int s = 1; s < STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // Rotate into the right half plane
  always_ff @(posedge clk) begin
    if (in_tag == 2'd1 || in_tag == 2'd2) begin
      if (in_i[27]) begin
        x[0] <= -$signed(in_i);
        y[0] <= -$signed(in_q);
        z[0] <= 16'h8000;
      end else begin
        x[0] <= $signed(in_i);
        y[0] <= $signed(in_q);
        z[0] <= 16'h0000;
      end
    end
  end

  // Iterate one micro-rotation per stage
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic window;

    assign window = tag[i] == 2'd1 || tag[i] == 2'd2;

    always_ff @(posedge clk) begin
      if (window) begin
        if (!y[i][27]) begin
          x[i+1] <= x[i] + (y[i] >>> i);
          y[i+1] <= y[i] - (x[i] >>> i);
          z[i+1] <= z[i] + ANGLE[i];
        end else begin
          x[i+1] <= x[i] - (y[i] >>> i);
          y[i+1] <= y[i] + (x[i] >>> i);
          z[i+1] <= z[i] - ANGLE[i];
        end
      end
    end
  end

  assign out_tag       = tag[STAGES-1];
  assign out_phase     = z[STAGES-1];
  assign out_magnitude = x[STAGES-1];

  // Announce a header two cycles before it leaves, for the table read
  assign header_ahead = tag[STAGES-3] == TAG_HEADER;

endmodule
