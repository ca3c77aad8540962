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

  // Stages that carry the half plane and the turns taken instead of the angle
  localparam int TURNS = 5;

  // Angles atan(2^-i) in units of 2^-16 turn
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // Sum the angles of a half plane and a sequence of turns, the first turn in
  // the highest bit below the half plane
  function automatic logic [15:0] angle_of(input logic [TURNS:0] code);
    logic [15:0] angle;
    angle = code[TURNS] ? 16'h8000 : 16'h0000;
    for (int i = 0; i < TURNS; i++) begin
      angle = code[TURNS-1-i] ? angle + ANGLE[i] : angle - ANGLE[i];
    end
    return angle;
  endfunction

  // Bit 0 of the angle after a number of iterations. Each turn adds or takes
  // an angle, and both change bit 0 alike, so the bit is fixed by the stage.
  function automatic logic angle_parity(input int iterations);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < iterations; i++) begin
      parity = parity ^ ANGLE[i][0];
    end
    return parity;
  endfunction

  // The inputs are window sums of 25 bits, so X stays below 2^26 and Y within
  // 26 signed bits through every iteration. Bits 27:26 of both are copies and
  // are not stored. Z is stored from stage TURNS on, in bits 15:1.
  logic [1:0]         tag  [STAGES];
  logic [25:0]        x    [STAGES];
  logic signed [25:0] y    [STAGES];
  logic [TURNS-1:0]   turn [TURNS];
  logic [15:0]        z    [TURNS:STAGES-1];
  logic               window [ITERATIONS];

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
        x[0] <= 26'(-$signed(in_i));
        y[0] <= 26'(-$signed(in_q));
      end else begin
        x[0] <= 26'(in_i);
        y[0] <= 26'(in_q);
      end
      turn[0][0] <= in_i[27];
    end
  end

  // Iterate one micro-rotation per stage
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    assign window[i] = tag[i] == 2'd1 || tag[i] == 2'd2;

    always_ff @(posedge clk) begin
      if (window[i]) begin
        if (!y[i][25]) begin
          x[i+1] <= x[i] + 26'(y[i] >>> i);
          y[i+1] <= y[i] - $signed(x[i] >> i);
        end else begin
          x[i+1] <= x[i] - 26'(y[i] >>> i);
          y[i+1] <= y[i] + $signed(x[i] >> i);
        end
      end
    end
  end

  // Record the turns of the first stages
  for (genvar i = 0; i < TURNS - 1; i++) begin : g_turn
    always_ff @(posedge clk) begin
      if (window[i]) begin
        turn[i+1][i+1:0] <= {turn[i][i:0], !y[i][25]};
      end
    end
  end

  // Take the angle from the turns, then add or subtract one angle per stage
  logic [15:0] turns_angle;

  assign turns_angle = angle_of({turn[TURNS-1], !y[TURNS-1][25]});

  always_ff @(posedge clk) begin
    if (window[TURNS-1]) begin
      z[TURNS][15:1] <= turns_angle[15:1];
    end
  end

  for (genvar i = TURNS; i < ITERATIONS; i++) begin : g_angle
    logic [15:0] angle;
    logic [15:0] next_angle;

    assign angle = {z[i][15:1], angle_parity(i)};
    assign next_angle = y[i][25] ? angle - ANGLE[i] : angle + ANGLE[i];

    always_ff @(posedge clk) begin
      if (window[i]) begin
        z[i+1][15:1] <= next_angle[15:1];
      end
    end
  end

  assign out_tag       = tag[STAGES-1];
  assign out_phase     = {z[STAGES-1][15:1], angle_parity(ITERATIONS)};
  assign out_magnitude = {2'b00, x[STAGES-1]};

  // Announce a header two cycles before it leaves, for the table read
  assign header_ahead = tag[STAGES-3] == TAG_HEADER;

endmodule
