// Core path unit testbench

`timescale 1ns / 1ps

module core_path_tb;

  parameter int NUM_WINDOWS = 8;

  localparam int OP_WORD = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_CONFIG = 2;
  localparam int OP_RING_READ = 3;
  localparam int OP_RING_WRITE = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_WRITER_DROP = 6;
  localparam int OP_RING_READ_BACKGROUND = 7;
  localparam int OP_RESET = 8;
  localparam int OP_RING_WRITE_BACKGROUND = 9;

  // Header word to record, in clk_core cycles
  localparam int RECORD_LATENCY = 21;
  localparam int CLEAR_CYCLES = 256;
  localparam int QUEUE_DEPTH = (15 + NUM_WINDOWS) / (NUM_WINDOWS + 1);

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Burst buffer side
  logic        word_valid = 1'b0;
  logic [31:0] word_i = '0;
  logic [31:0] word_q = '0;
  logic        writer_ready = 1'b1;
  logic        tables_clear_done;

  // Configuration
  logic        cfg_learn = 1'b0;
  logic        cfg_loop = 1'b0;
  logic [3:0]  cfg_kp = '0;
  logic [3:0]  cfg_ki = '0;
  logic [31:0] cfg_freq_base = '0;
  logic        cfg_take_allowed;

  // Ring table access
  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic [2:0]  tbl_table = '0;
  logic [7:0]  tbl_index = '0;
  logic [63:0] tbl_wdata = '0;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  // Core path
  logic [1:0]       cordic_tag;
  logic [1:0]       cordic_out_tag;
  logic [15:0]      cordic_phase;
  logic [27:0]      cordic_magnitude;
  logic             cordic_header_ahead;
  logic [5:0]       table_read_en;
  logic [5:0]       table_write_en;
  logic [7:0]       table_addr;
  logic [63:0]      hist_wdata;
  logic [63:0]      rpt_wdata;
  logic [31:0]      applied_wdata;
  logic [3:0][63:0] hist_rdata;
  logic [63:0]      rpt_rdata;
  logic [31:0]      applied_rdata;
  logic             rec_valid_q;
  logic [63:0]      rec_data;
  logic             timing_valid;
  logic [15:0]      timing;
  logic             freq_valid_q;
  logic [31:0]      freq_word;
  logic [63:0]      core_status;

  ssw_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tag        (cordic_tag),
    .in_i          (word_i[27:0]),
    .in_q          (word_q[27:0]),
    .out_tag       (cordic_out_tag),
    .out_phase     (cordic_phase),
    .out_magnitude (cordic_magnitude),
    .header_ahead  (cordic_header_ahead)
  );

  ssw_postime #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_postime (
    .clk                 (clk),
    .root_clk            (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .word_valid          (word_valid),
    .word_i              (word_i),
    .word_q              (word_q[7:0]),
    .writer_ready        (writer_ready),
    .core_ready          (tables_clear_done),
    .tables_clear_done   (tables_clear_done),
    .cordic_tag          (cordic_tag),
    .cordic_out_tag      (cordic_out_tag),
    .cordic_phase        (cordic_phase),
    .cordic_magnitude    (cordic_magnitude),
    .cordic_header_ahead (cordic_header_ahead),
    .table_read_en       (table_read_en),
    .table_write_en      (table_write_en),
    .table_addr          (table_addr),
    .hist_wdata          (hist_wdata),
    .rpt_wdata           (rpt_wdata),
    .applied_wdata       (applied_wdata),
    .hist_rdata          (hist_rdata),
    .rpt_rdata           (rpt_rdata),
    .applied_rdata       (applied_rdata),
    .cfg_learn           (cfg_learn),
    .cfg_take_allowed    (cfg_take_allowed),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .rec_valid_q         (rec_valid_q),
    .rec_data            (rec_data),
    .timing_valid        (timing_valid),
    .timing              (timing),
    .freq_word           (freq_word),
    .core_status         (core_status)
  );

  ssw_loop_filter u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .timing_valid  (timing_valid),
    .timing        (timing),
    .cfg_loop      (cfg_loop),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .cfg_freq_base (cfg_freq_base),
    .freq_valid_q  (freq_valid_q),
    .freq_word     (freq_word)
  );

  ssw_tables u_tables (
    .clk           (clk),
    .read_en       (table_read_en),
    .write_en      (table_write_en),
    .addr          (table_addr),
    .hist_wdata    (hist_wdata),
    .rpt_wdata     (rpt_wdata),
    .applied_wdata (applied_wdata),
    .hist_rdata    (hist_rdata),
    .rpt_rdata     (rpt_rdata),
    .applied_rdata (applied_rdata)
  );

  // Expected results
  string       dir;
  logic [63:0] expect_records [$];
  logic [63:0] expect_freq [$];
  logic [63:0] expect_cordic [$];
  logic [63:0] expect_ring [$];
  logic [63:0] expect_tables [$];
  int          errors = 0;
  int          records_seen = 0;
  int          freq_seen = 0;
  int          windows_seen = 0;
  int          ring_seen = 0;

  task automatic load(input string name, ref logic [63:0] values [$]);
    int fd;
    logic [63:0] value;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s", dir, name);
    end
    while ($fscanf(fd, "%h\n", value) == 1) begin
      values.push_back(value);
    end
    $fclose(fd);
    $display("loaded %0d lines from %s", values.size(), name);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Cycle count and reset release
  longint cycle = 0;
  longint reset_release = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge rst_n) begin
    reset_release = cycle;
  end

  // Check every window result
  always @(posedge clk) begin
    if (rst_n && (cordic_out_tag == 2'd1 || cordic_out_tag == 2'd2)) begin
      if (expect_cordic.size() == 0) begin
        fail("unexpected CORDIC result");
      end else begin
        logic [63:0] expected;
        expected = expect_cordic.pop_front();
        if ({20'h0, cordic_phase, cordic_magnitude} != expected) begin
          fail($sformatf("window %0d: phase %04x magnitude %07x, expected %011x",
                         windows_seen, cordic_phase, cordic_magnitude, expected));
        end
      end
      windows_seen++;
    end
  end

  // Check records and their latency from the header word
  longint header_cycles [$];
  int     queue_fill = 0;
  int     latency_max = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_cycles.delete();
      queue_fill = 0;
    end else begin
      if (cordic_tag == 2'd3) begin
        header_cycles.push_back(cycle);
        queue_fill++;
      end
      if (cordic_header_ahead) begin
        queue_fill--;
      end
      if (queue_fill > QUEUE_DEPTH) begin
        fail($sformatf("header queue holds %0d entries", queue_fill));
      end
      if (rec_valid_q) begin
        longint latency;
        latency = header_cycles.size() > 0 ? cycle - header_cycles.pop_front() : -1;
        if (latency > latency_max) begin
          latency_max = int'(latency);
        end
        if (latency != RECORD_LATENCY) begin
          fail($sformatf("record %0d latency %0d", records_seen, latency));
        end
        if (expect_records.size() == 0) begin
          fail("unexpected record");
        end else begin
          logic [63:0] expected;
          expected = expect_records.pop_front();
          if (rec_data != expected) begin
            fail($sformatf("record %0d: %016x, expected %016x", records_seen, rec_data, expected));
          end
        end
        records_seen++;
      end
    end
  end

  // Check frequency words two cycles after their record
  logic [1:0] record_history = '0;

  always @(posedge clk) begin
    record_history <= {record_history[0], rec_valid_q && cfg_loop};
    if (rst_n) begin
      if (freq_valid_q != record_history[1]) begin
        fail($sformatf("freq_valid_q %0d two cycles after record flag %0d", freq_valid_q, record_history[1]));
      end
      if (freq_valid_q) begin
        if (expect_freq.size() == 0) begin
          fail("unexpected frequency word");
        end else begin
          logic [63:0] expected;
          expected = expect_freq.pop_front();
          if (freq_word != expected[31:0]) begin
            fail($sformatf("frequency word %0d: %08x, expected %08x", freq_seen, freq_word, expected[31:0]));
          end
        end
        freq_seen++;
      end
    end
  end

  // Check that timing errors come at least NUM_WINDOWS + 1 cycles apart,
  // which the loop filter needs to commit its integrator in time
  longint last_timing = -1;
  longint timing_spacing_min = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_timing <= -1;
    end else if (timing_valid) begin
      if (last_timing >= 0) begin
        if (cycle - last_timing < NUM_WINDOWS + 1) begin
          fail($sformatf("timing errors %0d cycles apart", cycle - last_timing));
        end
        if (timing_spacing_min == 0 || cycle - last_timing < timing_spacing_min) begin
          timing_spacing_min <= cycle - last_timing;
        end
      end
      last_timing <= cycle;
    end
  end

  // Check the clear length and that the ring waits for it
  logic clear_seen = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge clk) begin
    ack_before <= tbl_ack;
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      if (tables_clear_done && !clear_seen) begin
        clear_seen <= 1'b1;
        if (cycle - reset_release != CLEAR_CYCLES) begin
          fail($sformatf("table clear took %0d cycles", cycle - reset_release));
        end else begin
          $display("table clear done %0d cycles after reset", cycle - reset_release);
        end
      end
      if (!tables_clear_done && tbl_ack && !ack_before) begin
        fail("table access served during the clear");
      end
      if (cfg_take_allowed && (rec_valid_q || cordic_header_ahead)) begin
        fail("configuration take allowed during a record");
      end
    end
  end

  // Ring side of a table access
  logic ring_busy = 1'b0;

  task automatic ring_access(input logic write, input logic [2:0] table_number, input logic [7:0] index,
                             input logic [63:0] data, output logic [63:0] result);
    ring_busy = 1'b1;
    @(posedge ring_clk);
    tbl_write <= write;
    tbl_table <= table_number;
    tbl_index <= index;
    tbl_wdata <= data;
    tbl_req <= 1'b1;
    do @(posedge ring_clk); while (!tbl_ack);
    result = tbl_rdata;
    tbl_req <= 1'b0;
    do @(posedge ring_clk); while (tbl_ack);
    ring_busy = 1'b0;
  endtask

  task automatic check_ring_read(input logic [2:0] table_number, input logic [7:0] index, input logic [63:0] value,
                                 input logic [63:0] expected);
    if (value != expected) begin
      fail($sformatf("ring read of table %0d entry %0d: %016x, expected %016x",
                     table_number, index, value, expected));
    end
    ring_seen++;
  endtask

  task automatic ring_read_background(input logic [2:0] table_number, input logic [7:0] index,
                                      input logic [63:0] expected);
    logic [63:0] value;
    ring_access(1'b0, table_number, index, '0, value);
    check_ring_read(table_number, index, value, expected);
  endtask

  task automatic ring_write_background(input logic [2:0] table_number, input logic [7:0] index,
                                       input logic [63:0] data);
    logic [63:0] unused;
    ring_access(1'b1, table_number, index, data, unused);
  endtask

  // Compare the final tables with the model
  function automatic logic [63:0] table_entry(input int table_number, input int index);
    case (table_number)
      0: return u_tables.u_hist0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
      1: return u_tables.u_hist1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
      2: return u_tables.u_hist2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
      3: return u_tables.u_hist3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
      4: return u_tables.u_rpt.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
      default: return {32'h0, u_tables.u_applied.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index]};
    endcase
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Run the operation list
  initial begin
    int fd;
    int code;
    logic [63:0] field [5];
    logic [63:0] value;
    int operations = 0;

    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "missing +dir=");
    end
    load("records.txt", expect_records);
    load("freq.txt", expect_freq);
    load("cordic.txt", expect_cordic);
    load("ring.txt", expect_ring);
    load("tables.txt", expect_tables);
    fd = $fopen({dir, "/ops.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open ops.txt");
    end

    wait_cycles(3);
    rst_n = 1'b1;

    while ($fscanf(fd, "%h %h %h %h %h %h\n", code, field[0], field[1], field[2], field[3], field[4]) == 6) begin
      operations++;
      if (code != OP_WORD) begin
        word_valid = 1'b0;
      end
      case (code)
        OP_WORD: begin
          while (!tables_clear_done) begin
            word_valid = 1'b0;
            wait_cycles(1);
          end
          word_valid = 1'b1;
          word_i = field[0][31:0];
          word_q = field[1][31:0];
          wait_cycles(1);
          word_valid = 1'b0;
        end
        OP_IDLE, OP_WAIT: begin
          wait_cycles(int'(field[0]));
        end
        OP_CONFIG: begin
          wait_cycles(30);
          while (!cfg_take_allowed) begin
            wait_cycles(1);
          end
          cfg_learn = field[0][0];
          cfg_loop = field[1][0];
          cfg_kp = field[2][3:0];
          cfg_ki = field[3][3:0];
          cfg_freq_base = field[4][31:0];
          $display("config: learn %0d loop %0d kp %0d ki %0d base %08x at cycle %0d",
                   cfg_learn, cfg_loop, cfg_kp, cfg_ki, cfg_freq_base, cycle);
          wait_cycles(1);
        end
        OP_RING_READ: begin
          wait (!ring_busy);
          ring_access(1'b0, field[0][2:0], field[1][7:0], '0, value);
          check_ring_read(field[0][2:0], field[1][7:0], value, expect_ring.pop_front());
          @(negedge clk);
        end
        OP_RING_READ_BACKGROUND: begin
          wait (!ring_busy);
          fork
            ring_read_background(field[0][2:0], field[1][7:0], expect_ring.pop_front());
          join_none
          #1;
        end
        OP_RING_WRITE_BACKGROUND: begin
          wait (!ring_busy);
          fork
            ring_write_background(field[0][2:0], field[1][7:0], field[2]);
          join_none
          #1;
        end
        OP_RING_WRITE: begin
          wait (!ring_busy);
          ring_access(1'b1, field[0][2:0], field[1][7:0], field[2], value);
          @(negedge clk);
        end
        OP_WRITER_DROP: begin
          writer_ready = 1'b0;
          wait_cycles(10);
          writer_ready = 1'b1;
          wait_cycles(1);
        end
        OP_RESET: begin
          wait_cycles(25);
          $display("core reset at cycle %0d", cycle);
          rst_n = 1'b0;
          cfg_learn = 1'b0;
          cfg_loop = 1'b0;
          cfg_kp = '0;
          cfg_ki = '0;
          cfg_freq_base = '0;
          wait_cycles(3);
          rst_n = 1'b1;
        end
        default: begin
          $fatal(1, "unknown operation %0d", code);
        end
      endcase
      if (operations % 2000 == 0) begin
        $display("%0d operations, %0d records, %0d errors", operations, records_seen, errors);
      end
    end
    wait (!ring_busy);
    wait_cycles(50);

    for (int t = 0; t < 6; t++) begin
      for (int k = 0; k < 256; k++) begin
        if (table_entry(t, k) != expect_tables[t * 256 + k]) begin
          fail($sformatf("table %0d entry %0d: %016x, expected %016x",
                         t, k, table_entry(t, k), expect_tables[t * 256 + k]));
        end
      end
    end

    if (expect_records.size() != 0) fail($sformatf("%0d records missing", expect_records.size()));
    if (expect_freq.size() != 0) fail($sformatf("%0d frequency words missing", expect_freq.size()));
    if (expect_cordic.size() != 0) fail($sformatf("%0d window results missing", expect_cordic.size()));
    if (expect_ring.size() != 0) fail($sformatf("%0d ring reads missing", expect_ring.size()));

    $display("operations %0d, windows %0d, records %0d, frequency words %0d, ring reads %0d, latency %0d cycles",
             operations, windows_seen, records_seen, freq_seen, ring_seen, latency_max);
    $display("closest timing errors %0d cycles apart", timing_spacing_min);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
