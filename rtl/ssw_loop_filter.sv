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

  logic               shift_valid;
  logic               error_negative;
  logic [29:0]        integral_term;
  logic [29:0]        proportional_term;
  logic [31:0]        integral_value;
  logic [31:0]        proportional_value;
  logic               sum_valid;
  logic [31:0]        integrator;
  logic [31:0]        candidate;
  logic               timing_negative;
  logic [33:0]        base_term;
  logic [32:0]        integrator_sum;
  logic [31:0]        integrator_next;
  logic [32:0]        low_sum;
  logic [1:0]         top_without_carry;
  logic [1:0]         top_with_carry;
  logic [1:0]         top;
  logic               above;
  logic               below;
  logic               hold;

  // Scale the timing error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= timing_valid && cfg_loop;
    end
  end

  // A 16-bit error shifted by up to 15 bits fits 31 signed bits, so bits 31
  // and 30 of both terms copy the error's sign, which is held once
  always_ff @(posedge clk) begin
    if (timing_valid && cfg_loop) begin
      error_negative    <= timing[15];
      integral_term     <= 30'(32'(signed'(timing)) << cfg_ki);
      proportional_term <= 30'(32'(signed'(timing)) << cfg_kp);
    end
  end

  assign integral_value     = {{2{error_negative}}, integral_term};
  assign proportional_value = {{2{error_negative}}, proportional_term};

  // Form the candidate integrator and add the proportional term to the base
  assign integrator_sum = {integrator[31], integrator} + {integral_value[31], integral_value};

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
    end else begin
      sum_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      candidate <= integrator_next;
      timing_negative <= error_negative;
      base_term <= 34'(cfg_freq_base) + 34'(signed'(proportional_value));
    end
  end

  // Add the candidate in two parts. The top bits are picked by the carry out
  // of bit 31, so that the clamp waits on one select after the low sum.
  assign low_sum = {1'b0, base_term[31:0]} + {1'b0, candidate};
  assign top_without_carry = base_term[33:32] + {2{candidate[31]}};
  assign top_with_carry = top_without_carry + 2'd1;
  assign top = low_sum[32] ? top_with_carry : top_without_carry;

  // Hold the integrator where the word is clamped and the error pushes further out
  assign above = top == 2'b01;
  assign below = top[1];
  assign hold = (above && !timing_negative) || (below && timing_negative);

  // Clamp the frequency word and commit the integrator.
  // Records come at least NUM_WINDOWS + 1 cycles apart, so the integrator is
  // committed before the next record's candidate is formed from it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_valid_q <= 1'b0;
      freq_word <= '0;
      integrator <= '0;
    end else begin
      freq_valid_q <= sum_valid;
      if (sum_valid) begin
        if (below) begin
          freq_word <= '0;
        end else if (above) begin
          freq_word <= '1;
        end else begin
          freq_word <= low_sum[31:0];
        end
        if (!hold) begin
          integrator <= candidate;
        end
      end
    end
  end

endmodule
