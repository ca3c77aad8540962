// Position, timing and tables

module ssw_postime #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic             clk,
  input  logic             root_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Burst buffer words
  input  logic             word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      word_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       word_q,
  input  logic             writer_ready,
  input  logic             core_ready,
  output logic             tables_clear_done,

  // CORDIC
  output logic [1:0]       cordic_tag,
  input  logic [1:0]       cordic_out_tag,
  input  logic [15:0]      cordic_phase,
  input  logic [27:0]      cordic_magnitude,
  input  logic             cordic_header_ahead,

  // Table macros
  output logic [5:0]       table_read_en,
  output logic [5:0]       table_write_en,
  output logic [7:0]       table_addr,
  output logic [63:0]      hist_wdata,
  output logic [63:0]      rpt_wdata,
  output logic [31:0]      applied_wdata,
  input  logic [3:0][63:0] hist_rdata,
  input  logic [63:0]      rpt_rdata,
  input  logic [31:0]      applied_rdata,

  // Core configuration
  input  logic             cfg_learn,
  output logic             cfg_take_allowed,

  // Ring table access
  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [2:0]       tbl_table,
  input  logic [7:0]       tbl_index,
  input  logic [63:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [63:0]      tbl_rdata,

  // Records
  output logic             rec_valid_q,
  output logic [63:0]      rec_data,
  output logic             timing_valid,
  output logic [15:0]      timing,

  // Status
  input  logic [31:0]      freq_word,
  output logic [63:0]      core_status
);

  localparam int W = NUM_WINDOWS;
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_WINDOW = 2'd1;
  localparam logic [1:0] TAG_FIRST = 2'd2;
  localparam logic [1:0] TAG_HEADER = 2'd3;

  // Size the queue for the 15 cycles from a header word to its table read,
  // with accepted headers at least W + 1 words apart
  localparam int QUEUE_DEPTH = (15 + W) / (W + 1);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Size the window differences for (W - 1) half turns and their sum for
  // W (W - 1) / 2 half turns
  localparam int DIFF_BITS = 16 + $clog2(W - 1);
  localparam int SUM_BITS = 16 + $clog2(W * (W - 1) / 2);

  // Common phase scale round(65536 / W)
  localparam logic [15:0] RECIPROCAL = 16'((65536 + W / 2) / W);
  localparam int PRODUCT_ROWS = $countones(RECIPROCAL);

  function automatic int row_shift(int row);
    int found;
    found = 0;
    for (int k = 0; k < 16; k++) begin
      if (RECIPROCAL[k]) begin
        if (found == row) begin
          return k;
        end
        found++;
      end
    end
    return 0;
  endfunction

  // Count windows and check headers
  logic       is_header;
  logic       header_ok;
  logic [3:0] window_count;

  assign is_header = word_i[31];
  assign header_ok = !word_i[30] && word_i[21:16] == 6'(W) && window_count == 4'(W);

  always_comb begin
    if (!word_valid) begin
      cordic_tag = TAG_NONE;
    end else if (is_header) begin
      cordic_tag = header_ok ? TAG_HEADER : TAG_NONE;
    end else if (window_count == 4'd0) begin
      cordic_tag = TAG_FIRST;
    end else begin
      cordic_tag = TAG_WINDOW;
    end
  end

  // Drop a partly read crossing when the writer's flag falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (!writer_ready) begin
      window_count <= '0;
    end else if (word_valid) begin
      if (is_header) begin
        window_count <= '0;
      end else if (window_count != 4'hf) begin
        window_count <= window_count + 4'd1;
      end
    end
  end

  // Queue the fields of accepted headers
  logic [15:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_ptr;
  logic [QUEUE_BITS-1:0] queue_read_ptr;
  logic                  issue;
  logic [7:0]            head_spiral;
  logic [7:0]            head_crossing;

  assign issue = cordic_header_ahead;

  always_comb begin
    {head_crossing, head_spiral} = queue[0];
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      if (queue_read_ptr == QUEUE_BITS'(k)) begin
        {head_crossing, head_spiral} = queue[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_tag == TAG_HEADER) begin
      queue[queue_write_ptr] <= {word_i[7:0], word_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
    end else begin
      if (cordic_tag == TAG_HEADER) begin
        queue_write_ptr <= queue_write_ptr == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_write_ptr + 1'b1;
      end
      if (issue) begin
        queue_read_ptr <= queue_read_ptr == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_read_ptr + 1'b1;
      end
    end
  end

  // Issue the table read two cycles before the header leaves the CORDIC.
  // Any earlier and, at W = 6, the read could pass the previous record's
  // write of the same entry.
  logic [1:0] revolution;
  logic [7:0] last_spiral;
  logic [7:0] record_spiral;
  logic [7:0] record_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      revolution <= '0;
      last_spiral <= 8'hff;
    end else if (issue) begin
      if (head_spiral <= last_spiral) begin
        revolution <= revolution + 2'd1;
      end
      last_spiral <= head_spiral;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      record_spiral <= head_spiral;
      record_crossing <= head_crossing;
    end
  end

  // Assemble the crossing at the CORDIC output
  logic                         out_window;
  logic                         out_first;
  logic                         out_header;
  logic [15:0]                  first_phase;
  logic [15:0]                  reference_phase;
  logic signed [DIFF_BITS-1:0]  reference_difference;
  logic [25:0]                  reference_quarter;
  logic [15:0]                  phase_step;
  logic signed [DIFF_BITS-1:0]  difference_next;
  logic signed [DIFF_BITS-1:0]  difference;
  logic signed [27:0]           min_magnitude;
  logic                         difference_valid;
  logic                         difference_first;
  logic signed [SUM_BITS-1:0]   difference_sum;
  logic [15:0]                  amplitude;

  assign out_window = cordic_out_tag == TAG_WINDOW || cordic_out_tag == TAG_FIRST;
  assign out_first  = cordic_out_tag == TAG_FIRST;
  assign out_header = cordic_out_tag == TAG_HEADER;

  // Unwrap each window against the last one that was not weak
  assign phase_step = cordic_phase - reference_phase;
  assign difference_next = reference_difference + DIFF_BITS'(signed'(phase_step));

  always_ff @(posedge clk) begin
    if (out_first) begin
      first_phase <= cordic_phase;
    end
    if (out_window) begin
      difference <= out_first ? '0 : difference_next;
      if (out_first || cordic_magnitude >= {2'b00, reference_quarter}) begin
        reference_phase <= cordic_phase;
        reference_difference <= out_first ? '0 : difference_next;
        reference_quarter <= cordic_magnitude[27:2];
      end
      if (out_first || $signed(cordic_magnitude) < min_magnitude) begin
        min_magnitude <= $signed(cordic_magnitude);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
    end else begin
      difference_valid <= out_window;
      difference_first <= out_first;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      difference_sum <= (difference_first ? '0 : difference_sum) + SUM_BITS'(difference);
    end
  end

  // The magnitude is never negative
  assign amplitude = min_magnitude[27:24] != 4'd0 ? 16'hffff : 16'(min_magnitude[23:8]);

  // Step the record through the post stages
  logic [3:1] post_valid;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= '0;
      rec_valid_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      post_valid <= {post_valid[2:1], out_header};
      rec_valid_q <= post_valid[3];
      if (issue) begin
        busy <= 1'b1;
      end else if (rec_valid_q) begin
        busy <= 1'b0;
      end
    end
  end

  // Register the read data at the macro pins
  logic [5:0]       read_pending;
  logic [3:0][63:0] hist_data;
  logic [63:0]      rpt_data;
  logic [31:0]      applied_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= table_read_en;
    end
  end

  // Gate each table's capture clock with its read, so that no enable mux
  // stands between the macro's output pin and the register
  logic [5:0] capture_clk;

  for (genvar t = 0; t < 6; t++) begin : g_capture
    ssw_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending[t]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[t])
    );
  end

  for (genvar t = 0; t < 4; t++) begin : g_hist_capture
    always_ff @(posedge capture_clk[t]) begin
      hist_data[t] <= hist_rdata[t];
    end
  end

  always_ff @(posedge capture_clk[4]) begin
    rpt_data <= rpt_rdata;
  end

  always_ff @(posedge capture_clk[5]) begin
    applied_data <= applied_rdata;
  end

  // Reduce D * R + p0 * 2^16 to two rows
  logic [PRODUCT_ROWS:0][31:0] product_rows;
  logic [31:0]                 row_sum;
  logic [31:0]                 row_carry;
  logic [31:0]                 row_sum_q;
  logic [31:0]                 row_carry_q;

  for (genvar r = 0; r < PRODUCT_ROWS; r++) begin : g_row
    localparam int SHIFT = row_shift(r);
    assign product_rows[r] = 32'(difference_sum) << SHIFT;
  end
  assign product_rows[PRODUCT_ROWS] = {first_phase, 16'h0000};

  ssw_csa_tree #(
    .ROWS  (PRODUCT_ROWS + 1),
    .WIDTH (32)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  // Select the tables of this revolution
  logic [1:0]         previous_table;
  logic signed [32:0] masked [4];
  logic [31:0]        previous;
  logic signed [32:0] history_pair_a;
  logic signed [32:0] history_pair_b;

  assign previous_table = revolution + 2'd3;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      masked[t] = revolution == 2'(t) ? 33'sd0 : 33'(signed'(hist_data[t][31:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid[1]) begin
      row_sum_q <= row_sum;
      row_carry_q <= row_carry;
      previous <= hist_data[previous_table][31:0];
      history_pair_a <= masked[0] + masked[1];
      history_pair_b <= masked[2] + masked[3];
    end
  end

  // Subtract the previous phase and the correction from the common phase.
  // Only the carry out of the low halves is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unwrap_step;
  logic [31:0] timing_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] unwrap_delta;

  assign unwrap_step = row_sum_q + row_carry_q - {previous[15:0], 16'h0000};
  assign timing_step = row_sum_q + row_carry_q - {applied_wdata[15:0], 16'h0000};

  always_ff @(posedge clk) begin
    if (post_valid[2]) begin
      unwrap_delta <= unwrap_step[31:16];
      timing <= timing_step[31:16];
    end
  end

  assign timing_valid = post_valid[3];

  // Load the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (post_valid[3]) begin
      rec_data <= {record_spiral, hist_wdata[47:32], timing, hist_wdata[63:48], record_crossing};
    end
  end

  // Serve ring table accesses
  logic       tbl_req_seen;
  logic       tbl_req_lost;
  logic [5:0] ring_table;
  logic       ring_start;
  logic       ring_read_grant;
  logic       ring_write_grant;
  logic [2:0] ring_stage;

  // Follow the request on the ungated root. A request that a ring reset drops
  // while the gate is closed is then never seen as up once the gate opens.
  ssw_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tbl_req_sync (
    .clk   (root_clk),
    .rst_n (rst_n),
    .d     (tbl_req),
    .q     (tbl_req_seen)
  );

  // Mark an access whose request fell before its acknowledge
  // Only a ring reset drops a request early. The access is then finished
  // without an acknowledge, so a newer request never takes its result.
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req_lost <= 1'b0;
    end else if (ring_stage == 3'd0) begin
      tbl_req_lost <= 1'b0;
    end else if (!tbl_req_seen) begin
      tbl_req_lost <= 1'b1;
    end
  end

  assign ring_table = 6'd1 << tbl_table;
  assign ring_start = tbl_req_seen && !tbl_ack && ring_stage == 3'd0 && tables_clear_done;

  // Records use the tables first. A ring write waits for the whole
  // read-modify-write of a record so that each is done in one piece.
  assign ring_read_grant  = ring_start && !tbl_write && !issue && !rec_valid_q;
  assign ring_write_grant = ring_start && tbl_write && !issue && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage <= '0;
      tbl_ack <= 1'b0;
    end else begin
      ring_stage <= {ring_stage[1:0], ring_read_grant || ring_write_grant};
      if (ring_stage[2] && !tbl_req_lost) begin
        tbl_ack <= 1'b1;
      end else if (!tbl_req_seen) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  // Gate the ring read data on the read's last stage
  logic rdata_clk;

  ssw_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ring_stage[2] && !tbl_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    case (tbl_table)
      3'd0:    tbl_rdata <= hist_data[0];
      3'd1:    tbl_rdata <= hist_data[1];
      3'd2:    tbl_rdata <= hist_data[2];
      3'd3:    tbl_rdata <= hist_data[3];
      3'd4:    tbl_rdata <= rpt_data;
      default: tbl_rdata <= {32'h0000_0000, applied_data};
    endcase
  end

  // Load the write data. The reset value is the zero that the clear writes.
  logic [33:0] new_sum;

  assign new_sum = 34'(signed'(hist_wdata[31:0])) + 34'(history_pair_a) + 34'(history_pair_b);

  // Gate each write data word on its loads
  logic ring_hist_write;
  logic ring_rpt_write;
  logic ring_applied_write;
  logic hist_high_clk;
  logic hist_low_clk;
  logic rpt_wdata_clk;
  logic applied_wdata_clk;

  assign ring_hist_write = ring_write_grant && tbl_table < 3'd4;
  assign ring_rpt_write = ring_write_grant && tbl_table == 3'd4;
  assign ring_applied_write = ring_write_grant && tbl_table == 3'd5;

  ssw_clock_gate u_hist_high_gate (
    .clk         (clk),
    .enable      (out_header || ring_hist_write),
    .test_enable (scan_en),
    .gated_clk   (hist_high_clk)
  );

  ssw_clock_gate u_hist_low_gate (
    .clk         (clk),
    .enable      (post_valid[3] || ring_hist_write),
    .test_enable (scan_en),
    .gated_clk   (hist_low_clk)
  );

  ssw_clock_gate u_rpt_wdata_gate (
    .clk         (clk),
    .enable      (rec_valid_q || ring_rpt_write),
    .test_enable (scan_en),
    .gated_clk   (rpt_wdata_clk)
  );

  ssw_clock_gate u_applied_wdata_gate (
    .clk         (clk),
    .enable      (post_valid[1] || ring_applied_write),
    .test_enable (scan_en),
    .gated_clk   (applied_wdata_clk)
  );

  always_ff @(posedge hist_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wdata[63:32] <= '0;
    end else if (out_header) begin
      hist_wdata[63:32] <= {amplitude, difference[15:0]};
    end else begin
      hist_wdata[63:32] <= tbl_wdata[63:32];
    end
  end

  always_ff @(posedge hist_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wdata[31:0] <= '0;
    end else if (post_valid[3]) begin
      hist_wdata[31:0] <= previous + 32'(signed'(unwrap_delta));
    end else begin
      hist_wdata[31:0] <= tbl_wdata[31:0];
    end
  end

  always_ff @(posedge rpt_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_wdata <= '0;
    end else if (rec_valid_q) begin
      rpt_wdata <= 64'(signed'(new_sum));
    end else begin
      rpt_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge applied_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_wdata <= '0;
    end else if (post_valid[1]) begin
      applied_wdata <= cfg_learn ? rpt_data[33:2] : applied_data;
    end else begin
      applied_wdata <= tbl_wdata[31:0];
    end
  end

  // Clear the tables, then drive reads and writes
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      table_addr <= '0;
      table_read_en <= '0;
      table_write_en <= '1;
    end else begin
      table_read_en <= issue ? 6'b111111 : ring_read_grant ? ring_table : 6'b000000;
      if (clearing) begin
        table_addr <= table_addr + 8'd1;
        if (table_addr == 8'hff) begin
          clearing <= 1'b0;
          table_write_en <= '0;
        end
      end else begin
        if (issue) begin
          table_addr <= head_spiral;
        end else if (rec_valid_q) begin
          table_addr <= record_spiral;
        end else if (ring_read_grant || ring_write_grant) begin
          table_addr <= tbl_index;
        end
        if (rec_valid_q) begin
          table_write_en <= {cfg_learn, 1'b1, 4'b0001 << revolution};
        end else if (ring_write_grant) begin
          table_write_en <= ring_table;
        end else begin
          table_write_en <= '0;
        end
      end
    end
  end

  assign tables_clear_done = !clearing;
  assign cfg_take_allowed = !issue && !busy;

  // Count records for the status
  logic [15:0] record_count;
  logic        record_count_clk;

  ssw_clock_gate u_record_count_gate (
    .clk         (clk),
    .enable      (rec_valid_q),
    .test_enable (scan_en),
    .gated_clk   (record_count_clk)
  );

  always_ff @(posedge record_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 16'd1;
    end
  end

  assign core_status = {freq_word, record_count, last_spiral, 2'b00, revolution,
                        1'b0, writer_ready, clearing, core_ready};

endmodule
