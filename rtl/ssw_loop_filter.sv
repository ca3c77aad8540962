// Timing loop filter

module ssw_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timing_valid,
  input  logic [15:0] timing,
  input  logic        cfg_loop,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [31:0] cfg_freq_base,
  output logic        freq_valid_q,
  output logic [31:0] freq_word
);

  logic        shift_valid;
  logic [31:0] integral_term;
  logic [31:0] proportional_term;
  logic        sum_valid;
  logic [31:0] integrator;
  logic [31:0] base_term;
  logic [32:0] integrator_sum;
  logic [31:0] integrator_next;

  // Scale the timing error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= timing_valid && cfg_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (timing_valid && cfg_loop) begin
      integral_term     <= 32'(signed'(timing)) << cfg_ki;
      proportional_term <= 32'(signed'(timing)) << cfg_kp;
    end
  end

  // Update the integrator and add the proportional term to the base
  assign integrator_sum = {integrator[31], integrator} + {integral_term[31], integral_term};

  always_comb begin
    if (integrator_sum[32] != integrator_sum[31]) begin
      integrator_next = integrator_sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      integrator <= '0;
    end else begin
      sum_valid <= shift_valid;
      if (shift_valid) begin
        integrator <= integrator_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      base_term <= cfg_freq_base + proportional_term;
    end
  end

  // Form the frequency word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_valid_q <= 1'b0;
      freq_word <= '0;
    end else begin
      freq_valid_q <= sum_valid;
      if (sum_valid) begin
        freq_word <= base_term + integrator;
      end
    end
  end

endmodule
