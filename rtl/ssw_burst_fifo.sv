// Burst buffer

module ssw_burst_fifo (
  // sample side
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        write_en,
  input  logic [31:0] write_i,
  input  logic [31:0] write_q,
  output logic [8:0]  free_words,
  output logic        reader_ready,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_tick,
  input  logic        core_next_tick,
  input  logic        tables_clear_done,
  output logic        word_valid,
  output logic [31:0] word_i,
  output logic [31:0] word_q,
  output logic        writer_ready,
  output logic        core_ready
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Sample side
  logic [8:0] write_pointer;
  logic [8:0] write_next;
  logic [8:0] write_gray;
  logic [8:0] boundary;
  logic [8:0] read_gray_sync;
  logic [8:0] read_copy;
  logic [3:0] smp_step;
  logic       smp_load;
  logic       writer_flag;
  logic       reader_seen;

  // Core side
  logic [8:0] write_gray_sync;
  logic [8:0] write_copy;
  logic [8:0] boundary_sync;
  logic [8:0] boundary_copy;
  logic       writer_seen;
  logic [3:0] core_step;
  logic       core_load;
  logic       reader_flag;
  logic       resumed;
  logic       stale;
  logic [8:0] occupancy;
  logic       occupancy_valid;
  logic       issue;
  logic [8:0] read_pointer;
  logic [8:0] read_next;
  logic [8:0] read_gray;
  logic       fetch_valid;
  logic       word_valid_q;

  // Read port
  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] ram_i_data;
  logic [31:0] ram_q_data;

  // Copy the read pointer
  ssw_sync #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_read_sync (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_copy <= '0;
    end else begin
      read_copy <= from_gray(read_gray_sync);
    end
  end

  // Sequence the writer after reset
  assign smp_load = (smp_step == 4'd8);

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_step <= '0;
      writer_flag <= 1'b0;
    end else begin
      if (smp_step != 4'd12) begin
        smp_step <= smp_step + 4'd1;
      end
      if (smp_step == 4'd12) begin
        writer_flag <= 1'b1;
      end
    end
  end

  // Advance the write and boundary pointers
  always_comb begin
    write_next = write_pointer + 9'(write_en);
    if (smp_load) begin
      write_next = read_copy;
    end
  end

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      boundary <= '0;
      free_words <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
      if (smp_load || (write_en && write_i[31])) begin
        boundary <= write_next;
      end
      free_words <= {~read_copy[8], read_copy[7:0]} - write_next;
    end
  end

  // See the reader flag
  ssw_flag_sync #(
    .STAGES (3)
  ) u_reader_flag_sync (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .remote_rst_n (core_rst_n),
    .d            (reader_flag),
    .q            (reader_seen)
  );

  assign reader_ready = reader_seen & writer_flag;

  ssw_sram_2p_256x32 u_ram_i (
    .write_clk  (clk_smp),
    .write_en   (write_en),
    .write_addr (write_pointer[7:0]),
    .write_data (write_i),
    .read_clk   (clk_core),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (ram_i_data)
  );

  ssw_sram_2p_256x32 u_ram_q (
    .write_clk  (clk_smp),
    .write_en   (write_en),
    .write_addr (write_pointer[7:0]),
    .write_data (write_q),
    .read_clk   (clk_core),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (ram_q_data)
  );

  // Copy the write and boundary pointers
  ssw_sync #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  ssw_sync #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_boundary_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (boundary),
    .q     (boundary_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_copy <= '0;
      boundary_copy <= '0;
    end else begin
      write_copy <= from_gray(write_gray_sync);
      boundary_copy <= boundary_sync;
    end
  end

  // See the writer flag
  ssw_flag_sync #(
    .STAGES (3)
  ) u_writer_flag_sync (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .remote_rst_n (smp_rst_n),
    .d            (writer_flag),
    .q            (writer_seen)
  );

  assign writer_ready = writer_seen;

  // Hold off after the gate reopens. The synchronizers keep the values of
  // the last gated edge, so the flag and the pointer copies are stale for
  // the first two edges. A sample reset while the gate was closed only
  // shows as a flag dip at the second edge, so neither reads nor the
  // boundary take may act on them before then.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resumed <= 1'b0;
    end else begin
      resumed <= ~core_tick;
    end
  end

  assign stale = ~core_tick | resumed;

  // Sequence the reader after reset
  assign core_load = (core_step == 4'd8) & writer_seen & ~stale & (boundary_sync == boundary_copy);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_step <= '0;
      reader_flag <= 1'b0;
    end else begin
      case (core_step)
        4'd8: begin
          if (core_load) begin
            core_step <= 4'd9;
          end
        end
        4'd12: begin
          if (tables_clear_done) begin
            core_step <= 4'd13;
            reader_flag <= 1'b1;
          end
        end
        4'd13: begin
        end
        default: begin
          core_step <= core_step + 4'd1;
        end
      endcase
    end
  end

  assign core_ready = reader_flag;

  // Issue a read only while the occupancy lies in 1 to 256. A clk_core that
  // was stopped rather than gated during a sample reset can issue twice on
  // stale copies after the restart, which leaves the read pointer ahead of
  // the reloaded write pointer. The reader then waits for the writer.
  assign occupancy = write_copy - read_pointer;
  assign occupancy_valid = (occupancy != 9'd0) & (~occupancy[8] | (occupancy[7:0] == 8'd0));
  //
  // Issue only on an edge that the root gate will follow with another. The
  // read pointer frees the word as it issues, and the macro reads it on the
  // next edge, so a gate closing in between would let the writer refill a
  // word that is still to be read.
  assign issue = reader_flag & writer_seen & ~stale & occupancy_valid & core_next_tick;

  always_comb begin
    read_next = read_pointer + 9'(issue);
    if (core_load) begin
      read_next = boundary_copy;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_en <= 1'b0;
      read_addr <= '0;
      fetch_valid <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
      read_en <= issue;
      read_addr <= read_pointer[7:0];
      fetch_valid <= read_en & writer_seen;
      word_valid_q <= fetch_valid & writer_seen;
    end
  end

  // Register the read data at the macro pins
  always_ff @(posedge clk_core) begin
    word_i <= ram_i_data;
    word_q <= ram_q_data;
  end

  // Drop words in flight while the writer flag is low. They belong to a
  // crossing that the core discards, or to a read issued on a stale copy.
  assign word_valid = word_valid_q & writer_seen;

endmodule
