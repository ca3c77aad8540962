// Ring node and register unit test

`timescale 1ns / 1ps

module ring_tb #(
  parameter int NUM_WINDOWS = 8
);

  localparam int MAX_CYCLES  = 400000;

  localparam logic [3:0] DONE  = 4'd1;
  localparam logic [3:0] BUSY  = 4'd2;
  localparam logic [3:0] ERROR = 4'd3;

  // Clocks and resets
  logic clk_ring = 1'b0;
  logic clk_smp  = 1'b0;
  logic clk_core = 1'b0;
  logic smp_run  = 1'b1;
  logic core_run = 1'b1;
  logic rst_ring_n = 1'b1;
  logic rst_smp_n  = 1'b1;
  logic rst_core_n = 1'b1;

  always #20.0 clk_ring = ~clk_ring;

  // Stop the fast clocks low
  always begin
    #3.95;
    if (smp_run || clk_smp) clk_smp = ~clk_smp;
  end

  always begin
    #3.759;
    if (core_run || clk_core) clk_core = ~clk_core;
  end

  // Ring ports
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  resp_status;
  logic [31:0] resp_rdata;

  logic        smp_cfg_req;
  logic        smp_cfg_ack;
  logic        smp_cfg_seen;
  logic        smp_cfg_enable;
  logic [15:0] smp_cfg_sync_pattern;
  logic [9:0]  smp_cfg_sync_threshold;
  logic [7:0]  smp_cfg_sync_holdoff;
  logic [11:0] smp_cfg_window_length;
  logic [23:0] smp_cfg_osc_step;
  logic [7:0]  smp_cfg_spiral_next;

  logic        core_cfg_req;
  logic        core_cfg_ack;
  logic        core_cfg_seen;
  logic        core_cfg_learn;
  logic        core_cfg_loop;
  logic [3:0]  core_cfg_kp;
  logic [3:0]  core_cfg_ki;
  logic [31:0] core_cfg_freq_base;

  logic        smp_snap_req;
  logic        smp_snap_ack;
  logic [63:0] smp_snap_data;
  logic        core_snap_req;
  logic        core_snap_ack;
  logic [63:0] core_snap_data;

  logic        tbl_req;
  logic        tbl_write;
  logic [2:0]  tbl_table;
  logic [7:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  // Fast domain outputs
  logic        smp_take_allowed  = 1'b1;
  logic        core_take_allowed = 1'b1;
  logic        smp_taken;
  logic        core_taken;
  logic        cfg_enable;
  logic [15:0] cfg_sync_pattern;
  logic [9:0]  cfg_sync_threshold;
  logic [7:0]  cfg_sync_holdoff;
  logic [11:0] cfg_window_length;
  logic [23:0] cfg_osc_step;
  logic [7:0]  cfg_spiral_next;
  logic        cfg_learn;
  logic        cfg_loop;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [31:0] cfg_freq_base;

  // Units under test
  ssw_ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .resp_status    (resp_status),
    .resp_rdata     (resp_rdata)
  );

  ssw_regs #(.NUM_WINDOWS(NUM_WINDOWS)) u_regs (
    .clk                    (clk_ring),
    .rst_n                  (rst_ring_n),
    .scan_en                (1'b0),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_address            (req_address),
    .req_wdata              (req_wdata),
    .resp_status            (resp_status),
    .resp_rdata             (resp_rdata),
    .smp_cfg_req            (smp_cfg_req),
    .smp_cfg_enable         (smp_cfg_enable),
    .smp_cfg_sync_pattern   (smp_cfg_sync_pattern),
    .smp_cfg_sync_threshold (smp_cfg_sync_threshold),
    .smp_cfg_sync_holdoff   (smp_cfg_sync_holdoff),
    .smp_cfg_window_length  (smp_cfg_window_length),
    .smp_cfg_osc_step       (smp_cfg_osc_step),
    .smp_cfg_spiral_next    (smp_cfg_spiral_next),
    .smp_cfg_ack            (smp_cfg_ack),
    .smp_cfg_seen           (smp_cfg_seen),
    .core_cfg_req           (core_cfg_req),
    .core_cfg_learn         (core_cfg_learn),
    .core_cfg_loop          (core_cfg_loop),
    .core_cfg_kp            (core_cfg_kp),
    .core_cfg_ki            (core_cfg_ki),
    .core_cfg_freq_base     (core_cfg_freq_base),
    .core_cfg_ack           (core_cfg_ack),
    .core_cfg_seen          (core_cfg_seen),
    .smp_snap_req           (smp_snap_req),
    .smp_snap_ack           (smp_snap_ack),
    .smp_snap_data          (smp_snap_data),
    .core_snap_req          (core_snap_req),
    .core_snap_ack          (core_snap_ack),
    .core_snap_data         (core_snap_data),
    .tbl_req                (tbl_req),
    .tbl_write              (tbl_write),
    .tbl_table              (tbl_table),
    .tbl_index              (tbl_index),
    .tbl_wdata              (tbl_wdata),
    .tbl_ack                (tbl_ack),
    .tbl_rdata              (tbl_rdata)
  );

  ssw_smp_config u_smp_config (
    .clk                 (clk_smp),
    .rst_n               (rst_smp_n),
    .scan_en             (1'b0),
    .apply_req           (smp_cfg_req),
    .apply_ack           (smp_cfg_ack),
    .apply_seen          (smp_cfg_seen),
    .held_enable         (smp_cfg_enable),
    .held_sync_pattern   (smp_cfg_sync_pattern),
    .held_sync_threshold (smp_cfg_sync_threshold),
    .held_sync_holdoff   (smp_cfg_sync_holdoff),
    .held_window_length  (smp_cfg_window_length),
    .held_osc_step       (smp_cfg_osc_step),
    .held_spiral_next    (smp_cfg_spiral_next),
    .cfg_take_allowed    (smp_take_allowed),
    .cfg_taken           (smp_taken),
    .cfg_enable          (cfg_enable),
    .cfg_sync_pattern    (cfg_sync_pattern),
    .cfg_sync_threshold  (cfg_sync_threshold),
    .cfg_sync_holdoff    (cfg_sync_holdoff),
    .cfg_window_length   (cfg_window_length),
    .cfg_osc_step        (cfg_osc_step),
    .cfg_spiral_next     (cfg_spiral_next)
  );

  ssw_core_config u_core_config (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (1'b0),
    .apply_req        (core_cfg_req),
    .apply_ack        (core_cfg_ack),
    .apply_seen       (core_cfg_seen),
    .held_learn       (core_cfg_learn),
    .held_loop        (core_cfg_loop),
    .held_kp          (core_cfg_kp),
    .held_ki          (core_cfg_ki),
    .held_freq_base   (core_cfg_freq_base),
    .cfg_take_allowed (core_take_allowed),
    .cfg_taken        (core_taken),
    .cfg_learn        (cfg_learn),
    .cfg_loop         (cfg_loop),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_freq_base    (cfg_freq_base)
  );

  // Stand-in status sources
  // Each half is tied to the other, so a torn snapshot shows in the ring copy.
  logic [31:0] smp_counter;
  logic [31:0] core_counter;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) smp_counter <= '0;
    else smp_counter <= smp_counter + 32'd1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_counter <= '0;
    else core_counter <= core_counter + 32'd1;
  end

  ssw_snapshot #(.WIDTH(64)) u_smp_snapshot (
    .clk       (clk_smp),
    .rst_n     (rst_smp_n),
    .scan_en   (1'b0),
    .status    ({smp_counter ^ 32'ha5a5_a5a5, smp_counter}),
    .snap_req  (smp_snap_req),
    .snap_ack  (smp_snap_ack),
    .snap_data (smp_snap_data)
  );

  ssw_snapshot #(.WIDTH(64)) u_core_snapshot (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (1'b0),
    .status    ({~core_counter, core_counter}),
    .snap_req  (core_snap_req),
    .snap_ack  (core_snap_ack),
    .snap_data (core_snap_data)
  );

  // Stand-in table server
  // It answers serve_delay core cycles after it sees the request.
  logic [63:0] tables [6][256];
  logic        tbl_req_core;
  int          serve_delay = 20;
  int          serve_wait;
  int          served_count = 0;

  ssw_sync u_server_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (tbl_req),
    .q     (tbl_req_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tbl_ack    <= 1'b0;
      serve_wait <= 0;
    end else if (tbl_req_core && !tbl_ack) begin
      if (serve_wait >= serve_delay) begin
        serve_wait   <= 0;
        tbl_ack      <= 1'b1;
        served_count <= served_count + 1;
        if (tbl_write) begin
          tables[tbl_table][tbl_index] <= (tbl_table == 3'd5) ? {32'd0, tbl_wdata[31:0]} : tbl_wdata;
          tbl_rdata <= 64'hdead_beef_dead_beef;
        end else begin
          tbl_rdata <= tables[tbl_table][tbl_index];
        end
      end else begin
        serve_wait <= serve_wait + 1;
      end
    end else if (!tbl_req_core) begin
      tbl_ack <= 1'b0;
    end
  end

  // Stop or reset the core at a chosen point of the next access
  logic arm_stop_on_req  = 1'b0;
  logic arm_stop_on_ack  = 1'b0;
  logic arm_reset_on_req = 1'b0;

  always @(posedge tbl_req) begin
    if (arm_stop_on_req) begin
      #50 core_run = 1'b0;
      arm_stop_on_req = 1'b0;
    end
    if (arm_reset_on_req) begin
      #50 rst_core_n = 1'b0;
      arm_reset_on_req = 1'b0;
    end
  end

  logic arm_smp_stop_on_ack = 1'b0;

  always @(posedge smp_cfg_ack) begin
    if (arm_smp_stop_on_ack) begin
      smp_run = 1'b0;
      arm_smp_stop_on_ack = 1'b0;
    end
  end

  // Stop a fast clock on the edge that drops its synchronized request, which
  // leaves the acknowledge raised with the request level already low
  logic arm_smp_stop_on_drop  = 1'b0;
  logic arm_core_stop_on_drop = 1'b0;

  always @(negedge u_smp_config.req_sync) begin
    if (arm_smp_stop_on_drop) begin
      smp_run = 1'b0;
      arm_smp_stop_on_drop = 1'b0;
    end
  end

  always @(negedge u_core_config.req_sync) begin
    if (arm_core_stop_on_drop) begin
      core_run = 1'b0;
      arm_core_stop_on_drop = 1'b0;
    end
  end

  // Restart a stopped fast clock, with its take allowed, after a number of ring cycles
  int smp_restart_delay  = 0;
  int core_restart_delay = 0;

  always @(posedge clk_ring) begin
    if (smp_restart_delay == 1) begin
      smp_take_allowed = 1'b1;
      smp_run = 1'b1;
    end
    if (core_restart_delay == 1) begin
      core_take_allowed = 1'b1;
      core_run = 1'b1;
    end
    if (smp_restart_delay > 0) smp_restart_delay--;
    if (core_restart_delay > 0) core_restart_delay--;
  end

  always @(posedge tbl_ack) begin
    if (arm_stop_on_ack) begin
      core_run = 1'b0;
      arm_stop_on_ack = 1'b0;
    end
  end

  // Ring cycle count and output log
  int          cycle = 0;
  logic [8:0]  out_log [MAX_CYCLES];
  int          errors = 0;
  int          out_bytes = 0;
  int          expected_frames = 0;

  always @(posedge clk_ring) cycle <= cycle + 1;

  always @(negedge clk_ring) begin
    out_log[cycle] <= {ring_out_valid, ring_out_data};
    if (ring_out_valid) out_bytes <= out_bytes + 1;
    if (!ring_out_valid && ring_out_data != 8'h00) begin
      $display("ERROR: cycle %0d: data 0x%02x between frames", cycle, ring_out_data);
      errors++;
    end
  end

  // Check held values while a handshake may sample them
  logic [75:0] tbl_held;
  logic [75:0] tbl_fields;
  logic        tbl_req_last = 1'b0;
  logic        smp_pending_last = 1'b0;
  logic        core_pending_last = 1'b0;
  logic [95:0] smp_held;
  logic [95:0] smp_fields;
  logic [41:0] core_held;
  logic [41:0] core_fields;

  assign tbl_fields  = {tbl_write, tbl_table, tbl_index, tbl_wdata};
  assign smp_fields  = {smp_cfg_enable, smp_cfg_sync_pattern, smp_cfg_sync_threshold,
                        smp_cfg_sync_holdoff, smp_cfg_window_length, smp_cfg_osc_step,
                        smp_cfg_spiral_next, 17'd0};
  assign core_fields = {core_cfg_learn, core_cfg_loop, core_cfg_kp, core_cfg_ki,
                        core_cfg_freq_base};

  always @(posedge clk_ring) begin
    if (rst_ring_n) begin
      if (tbl_req && tbl_req_last && tbl_fields != tbl_held) begin
        $display("ERROR: cycle %0d: table request changed while raised", cycle);
        errors++;
      end
      if ((smp_cfg_req || smp_cfg_ack) && smp_pending_last && smp_fields != smp_held) begin
        $display("ERROR: cycle %0d: sample set changed while pending", cycle);
        errors++;
      end
      if ((core_cfg_req || core_cfg_ack) && core_pending_last && core_fields != core_held) begin
        $display("ERROR: cycle %0d: core set changed while pending", cycle);
        errors++;
      end
      if (u_regs.smp_status != '0 && u_regs.smp_status[63:32] != (u_regs.smp_status[31:0] ^ 32'ha5a5_a5a5)) begin
        $display("ERROR: cycle %0d: torn sample snapshot %h", cycle, u_regs.smp_status);
        errors++;
      end
      if (u_regs.core_status != '0 && u_regs.core_status[63:32] != ~u_regs.core_status[31:0]) begin
        $display("ERROR: cycle %0d: torn core snapshot %h", cycle, u_regs.core_status);
        errors++;
      end
    end
    tbl_held          <= tbl_fields;
    smp_held          <= smp_fields;
    core_held         <= core_fields;
    tbl_req_last      <= tbl_req && rst_ring_n;
    smp_pending_last  <= (smp_cfg_req || smp_cfg_ack) && rst_ring_n;
    core_pending_last <= (core_cfg_req || core_cfg_ack) && rst_ring_n;
  end

  // Check snapshot data while the ring may copy it
  logic        smp_snap_ack_last  = 1'b0;
  logic        core_snap_ack_last = 1'b0;
  logic [63:0] smp_snap_data_last;
  logic [63:0] core_snap_data_last;

  always @(posedge clk_smp) begin
    if (smp_snap_ack && smp_snap_ack_last && smp_snap_data != smp_snap_data_last) begin
      $display("ERROR: sample snapshot data changed under its acknowledge");
      errors++;
    end
    smp_snap_ack_last  <= smp_snap_ack;
    smp_snap_data_last <= smp_snap_data;
  end

  always @(posedge clk_core) begin
    if (core_snap_ack && core_snap_ack_last && core_snap_data != core_snap_data_last) begin
      $display("ERROR: core snapshot data changed under its acknowledge");
      errors++;
    end
    core_snap_ack_last  <= core_snap_ack;
    core_snap_data_last <= core_snap_data;
  end

  // Count applies taken
  int smp_taken_count  = 0;
  int core_taken_count = 0;

  always @(posedge clk_smp) if (smp_taken) smp_taken_count++;
  always @(posedge clk_core) if (core_taken) core_taken_count++;

  // Check the transfer copies on every fast edge that may take them
  logic [78:0] smp_transfer_last;
  logic [41:0] core_transfer_last;
  logic        smp_request_last  = 1'b0;
  logic        core_request_last = 1'b0;

  always @(posedge clk_smp) begin
    if (u_smp_config.req_sync && smp_request_last && smp_fields[95:17] != smp_transfer_last) begin
      $display("ERROR: cycle %0d: sample transfer copy changed under the synchronized request", cycle);
      errors++;
    end
    smp_request_last  <= u_smp_config.req_sync;
    smp_transfer_last <= smp_fields[95:17];
  end

  always @(posedge clk_core) begin
    if (u_core_config.req_sync && core_request_last && core_fields != core_transfer_last) begin
      $display("ERROR: cycle %0d: core transfer copy changed under the synchronized request", cycle);
      errors++;
    end
    core_request_last  <= u_core_config.req_sync;
    core_transfer_last <= core_fields;
  end

  // Check that pending outlasts the acknowledge only after a ring reset
  // Between a ring reset and the next accepted apply of a set, the returned
  // request level may hold the set pending on its own.
  logic smp_apply_clean  = 1'b0;
  logic core_apply_clean = 1'b0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      smp_apply_clean  <= 1'b0;
      core_apply_clean <= 1'b0;
    end else begin
      if (smp_apply_clean && u_regs.smp_pending && !smp_cfg_req && !u_regs.smp_cfg_ack_sync) begin
        $display("ERROR: cycle %0d: sample set pending after its acknowledge fell", cycle);
        errors++;
      end
      if (core_apply_clean && u_regs.core_pending && !core_cfg_req && !u_regs.core_cfg_ack_sync) begin
        $display("ERROR: cycle %0d: core set pending after its acknowledge fell", cycle);
        errors++;
      end
      if (req_valid && u_regs.write_accepted && req_address == 16'h0002 && req_wdata[0]) smp_apply_clean <= 1'b1;
      if (req_valid && u_regs.write_accepted && req_address == 16'h0002 && req_wdata[1]) core_apply_clean <= 1'b1;
    end
  end

  // Ring driver
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // Drive bytes from the next falling edge and return the edge that samples byte 0
  task automatic send_bytes(input logic [7:0] bytes [], input int count, output int start);
    @(negedge clk_ring);
    start = cycle + 1;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h5a;
  endtask

  task automatic read_frame(input int start, output logic [7:0] frame [8]);
    while (cycle < start + 19) @(negedge clk_ring);
    for (int k = 0; k < 8; k++) begin
      check(out_log[start + 10 + k][8] == 1'b1, $sformatf("byte %0d of frame at %0d not valid at its slot", k, start));
      frame[k] = out_log[start + 10 + k][7:0];
    end
  endtask

  task automatic check_isolated(input int start);
    while (cycle < start + 19) @(negedge clk_ring);
    check(out_log[start + 9][8] == 1'b0, $sformatf("output before the slot of frame at %0d", start));
    check(out_log[start + 18][8] == 1'b0, $sformatf("output after the slot of frame at %0d", start));
  endtask

  function automatic logic [7:0] request_byte(input logic [7:0] node, input logic write,
                                               input logic [15:0] address, input logic [31:0] data,
                                               input int k);
    case (k)
      0: return node;
      1: return {4'h0, 3'b101, write};
      2: return address[7:0];
      3: return address[15:8];
      default: return data[8 * (k - 4) +: 8];
    endcase
  endfunction

  task automatic transact(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [3:0] status, output logic [31:0] rdata);
    logic [7:0] bytes [];
    logic [7:0] frame [8];
    int start;
    bytes = new[8];
    for (int k = 0; k < 8; k++) bytes[k] = request_byte(8'h53, write, address, data, k);
    send_bytes(bytes, 8, start);
    expected_frames++;
    read_frame(start, frame);
    check_isolated(start);
    status = frame[1][7:4];
    rdata  = {frame[7], frame[6], frame[5], frame[4]};
    check(frame[0] == 8'h53, "node address changed");
    check(frame[1][3:0] == bytes[1][3:0], "byte 1 bits 3:0 changed");
    check(frame[2] == bytes[2] && frame[3] == bytes[3], "register address changed");
    if (write) check(rdata == data, "write data changed");
    else if (status != DONE) check(rdata == 32'd0, "busy or error read carries data");
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [3:0] status;
    logic [31:0] rdata;
    transact(1'b0, address, 32'h0, status, rdata);
    check(status == DONE, $sformatf("read 0x%04x status %0d", address, status));
    check(rdata == value, $sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", address, rdata, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] expected);
    logic [3:0] status;
    logic [31:0] rdata;
    transact(1'b1, address, value, status, rdata);
    check(status == expected, $sformatf("write 0x%04x status %0d, expected %0d", address, status, expected));
  endtask

  task automatic expect_status(input logic write, input logic [15:0] address, input logic [31:0] value,
                               input logic [3:0] expected);
    logic [3:0] status;
    logic [31:0] rdata;
    transact(write, address, value, status, rdata);
    check(status == expected, $sformatf("%s 0x%04x status %0d, expected %0d",
                                        write ? "write" : "read", address, status, expected));
  endtask

  // Repeat a frame until it is done and return the number of tries
  task automatic repeat_until_done(input logic write, input logic [15:0] address, input logic [31:0] value,
                                   output logic [31:0] rdata, output int tries);
    logic [3:0] status;
    tries = 0;
    do begin
      transact(write, address, value, status, rdata);
      tries++;
      check(status == DONE || status == BUSY, $sformatf("table frame 0x%04x status %0d", address, status));
    end while (status != DONE && tries < 400);
    check(status == DONE, $sformatf("table frame 0x%04x never done", address));
  endtask

  function automatic logic [15:0] table_address(input int table_id, input int index, input int half);
    return 16'(32'h1000 + 32'h200 * table_id + 2 * index + half);
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] status;
    transact(1'b0, address, 32'h0, status, value);
    check(status == DONE, $sformatf("read 0x%04x status %0d", address, status));
  endtask

  task automatic wait_apply_clear(input int bit_index);
    logic [31:0] value;
    int tries = 0;
    do begin
      read_register(16'h0002, value);
      tries++;
    end while (value[bit_index] && tries < 100);
    check(!value[bit_index], $sformatf("apply bit %0d still pending", bit_index));
  endtask

  // Configuration sets for the ring reset cases
  // A and B differ in every field, and the old set O and A both differ from
  // the reset values, so a mixed or reset set shows as neither.
  localparam logic [78:0] SMP_RESET = {1'b0, 16'h0000, 10'h1ff, 8'h02, 12'd64, 24'h00_0000, 8'h00};
  localparam logic [78:0] SMP_OLD   = {1'b1, 16'h1234, 10'h077, 8'h11, 12'h321, 24'h45_6789, 8'h21};
  localparam logic [78:0] SMP_A     = {1'b1, 16'ha5c3, 10'h2a5, 8'h5a, 12'ha5c, 24'h5a_c3a5, 8'hc3};
  localparam logic [78:0] SMP_B     = ~SMP_A;
  localparam logic [41:0] CORE_RESET = {1'b0, 1'b0, 4'h0, 4'h0, 32'h0000_0000};
  localparam logic [41:0] CORE_OLD   = {1'b1, 1'b1, 4'h3, 4'hc, 32'h1357_9bdf};
  localparam logic [41:0] CORE_A     = {1'b1, 1'b0, 4'h9, 4'h6, 32'h9a5c_3e71};
  localparam logic [41:0] CORE_B     = ~CORE_A;

  logic [78:0] smp_domain;
  logic [41:0] core_domain;
  logic [78:0] smp_waiting = SMP_A;
  logic [78:0] smp_next = SMP_B;
  logic [41:0] core_waiting = CORE_A;
  logic [41:0] core_next = CORE_B;
  logic [78:0] smp_written = SMP_RESET;
  logic [41:0] core_written = CORE_RESET;

  assign smp_domain  = {cfg_enable, cfg_sync_pattern, cfg_sync_threshold, cfg_sync_holdoff,
                        cfg_window_length, cfg_osc_step, cfg_spiral_next};
  assign core_domain = {cfg_learn, cfg_loop, cfg_kp, cfg_ki, cfg_freq_base};

  function automatic string smp_name(input logic [78:0] set);
    if (set == SMP_A) return "A";
    if (set == SMP_B) return "B";
    if (set == SMP_OLD) return "old";
    if (set == SMP_RESET) return "reset";
    return $sformatf("mixed %020x", set);
  endfunction

  function automatic string core_name(input logic [41:0] set);
    if (set == CORE_A) return "A";
    if (set == CORE_B) return "B";
    if (set == CORE_OLD) return "old";
    if (set == CORE_RESET) return "reset";
    return $sformatf("mixed %011x", set);
  endfunction

  // Write a register, expecting a status, or done or busy for 0
  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input logic [3:0] expected);
    logic [3:0] status;
    logic [31:0] rdata;
    transact(1'b1, address, value, status, rdata);
    if (expected == 4'd0) begin
      check(status == DONE || status == BUSY, $sformatf("write 0x%04x status %0d", address, status));
    end else begin
      check(status == expected, $sformatf("write 0x%04x status %0d, expected %0d", address, status, expected));
    end
  endtask

  // Write the sample set, CONTROL keeping the core bits last written
  task automatic write_smp_set(input logic [78:0] set, input logic [3:0] expected);
    write_register(16'h0001, {29'd0, core_written[40], core_written[41], set[78]}, expected);
    write_register(16'h0003, {16'd0, set[77:62]}, expected);
    write_register(16'h0004, {22'd0, set[61:52]}, expected);
    write_register(16'h0005, {24'd0, set[51:44]}, expected);
    write_register(16'h0006, {20'd0, set[43:32]}, expected);
    write_register(16'h0007, {8'd0, set[31:8]}, expected);
    write_register(16'h0008, {24'd0, set[7:0]}, expected);
    if (expected == DONE) smp_written = set;
  endtask

  task automatic write_core_set(input logic [41:0] set, input logic [3:0] expected);
    write_register(16'h0001, {29'd0, set[40], set[41], smp_written[78]}, expected);
    write_register(16'h0009, {24'd0, set[35:32], set[39:36]}, expected);
    write_register(16'h000a, set[31:0], expected);
    if (expected == DONE) core_written = set;
  endtask

  task automatic expect_smp_registers(input logic [78:0] set);
    expect_read(16'h0001, {29'd0, core_written[40], core_written[41], set[78]});
    expect_read(16'h0003, {16'd0, set[77:62]});
    expect_read(16'h0004, {22'd0, set[61:52]});
    expect_read(16'h0005, {24'd0, set[51:44]});
    expect_read(16'h0006, {20'd0, set[43:32]});
    expect_read(16'h0007, {8'd0, set[31:8]});
    expect_read(16'h0008, {24'd0, set[7:0]});
  endtask

  task automatic expect_core_registers(input logic [41:0] set);
    expect_read(16'h0001, {29'd0, set[40], set[41], smp_written[78]});
    expect_read(16'h0009, {24'd0, set[35:32], set[39:36]});
    expect_read(16'h000a, set[31:0]);
  endtask

  // Apply a set with its domain running and check that the domain took it
  task automatic apply_smp_set(input logic [78:0] set);
    write_smp_set(set, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    wait_apply_clear(0);
    check(smp_domain == set, $sformatf("sample domain holds %s, not %s", smp_name(smp_domain), smp_name(set)));
  endtask

  task automatic apply_core_set(input logic [41:0] set);
    write_core_set(set, DONE);
    expect_write(16'h0002, 32'h2, DONE);
    wait_apply_clear(1);
    check(core_domain == set, $sformatf("core domain holds %s, not %s", core_name(core_domain), core_name(set)));
  endtask

  // Pulse the ring reset from a falling ring edge, as the ring reset test does
  task automatic release_ring_reset();
    @(negedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    // The returned levels read as held until their synchronizers have filled
    #1 check(u_regs.smp_pending && u_regs.core_pending, "sets not pending in the first cycle after ring reset");
    @(negedge clk_ring);
    check(u_regs.smp_pending && u_regs.core_pending, "sets not pending in the second cycle after ring reset");
  endtask

  // Hold an apply off with its request synchronized, from set O to the waiting set
  task automatic hold_smp_apply();
    apply_smp_set(SMP_OLD);
    smp_take_allowed = 1'b0;
    write_smp_set(smp_waiting, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    wait_cycles(2);
    check(u_smp_config.req_sync && !smp_cfg_ack, "sample request not held off");
  endtask

  task automatic hold_core_apply();
    apply_core_set(CORE_OLD);
    core_take_allowed = 1'b0;
    write_core_set(core_waiting, DONE);
    expect_write(16'h0002, 32'h2, DONE);
    wait_cycles(2);
    check(u_core_config.req_sync && !core_cfg_ack, "core request not held off");
  endtask

  // While a stopped domain holds its request, every write of its set is busy
  task automatic expect_smp_blocked(input int rounds, input logic [78:0] held);
    for (int i = 0; i < rounds; i++) begin
      expect_read(16'h0002, 32'h1);
      write_smp_set(smp_next, BUSY);
      expect_write(16'h0002, 32'h1, BUSY);
    end
    expect_smp_registers(SMP_RESET);
    check(smp_domain == held, $sformatf("stopped sample domain holds %s", smp_name(smp_domain)));
  endtask

  task automatic expect_core_blocked(input int rounds, input logic [41:0] held);
    for (int i = 0; i < rounds; i++) begin
      expect_read(16'h0002, 32'h2);
      write_core_set(core_next, BUSY);
      expect_write(16'h0002, 32'h2, BUSY);
    end
    expect_core_registers(CORE_RESET);
    check(core_domain == held, $sformatf("stopped core domain holds %s", core_name(core_domain)));
  endtask

  // Tests
  int          taken_before;
  logic [31:0] value;
  logic [31:0] value2;
  logic [3:0]  status;
  int          tries;
  int          start;
  int          start2;
  logic [7:0]  frame [8];
  logic [7:0]  frame2 [8];
  logic [7:0]  bytes [];
  logic [31:0] frame_word0;
  logic [31:0] frame_word1;

  initial begin
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 256; s++) begin
        tables[t][s] = {8'(t), 8'(s), 16'h1111 * 16'(t + 1), 8'(s) ^ 8'hc3, 8'(t), 16'(s * 7)};
        if (t == 5) tables[t][s][63:32] = '0;
      end
    end
    for (int i = 0; i < MAX_CYCLES; i++) out_log[i] = '0;

    // Pull the resets low after time zero
    // A 2-state simulator starts them at 0 with no falling edge, and the
    // registers on gated clocks see no edge in reset to load their reset values.
    #1;
    rst_ring_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_core_n = 1'b0;
    #94;
    rst_ring_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(4);

    $display("test: reset values and ID");
    expect_read(16'h0000, 32'h5353_0100 + NUM_WINDOWS);
    expect_read(16'h0001, 32'h0);
    expect_read(16'h0002, 32'h0);
    expect_read(16'h0003, 32'h0);
    expect_read(16'h0004, 32'h1ff);
    expect_read(16'h0005, 32'h2);
    expect_read(16'h0006, 32'd64);
    expect_read(16'h0007, 32'h0);
    expect_read(16'h0008, 32'h0);
    expect_read(16'h0009, 32'h0);
    expect_read(16'h000a, 32'h0);
    check(cfg_sync_threshold == 10'h1ff && cfg_sync_holdoff == 8'd2 && cfg_window_length == 12'd64 &&
          !cfg_enable && cfg_sync_pattern == 0 && cfg_osc_step == 0 && cfg_spiral_next == 0,
          "sample set reset values");
    check(!cfg_learn && !cfg_loop && cfg_kp == 0 && cfg_ki == 0 && cfg_freq_base == 0, "core set reset values");

    $display("test: register write and read");
    expect_write(16'h0001, 32'hffff_ffff, DONE);
    expect_read(16'h0001, 32'h7);
    expect_write(16'h0003, 32'hffff_ffff, DONE);
    expect_read(16'h0003, 32'hffff);
    expect_write(16'h0004, 32'hffff_ffff, DONE);
    expect_read(16'h0004, 32'h3ff);
    expect_write(16'h0005, 32'hffff_ffff, DONE);
    expect_read(16'h0005, 32'hff);
    expect_write(16'h0006, 32'hffff_ffff, DONE);
    expect_read(16'h0006, 32'hfff);
    expect_write(16'h0007, 32'hffff_ffff, DONE);
    expect_read(16'h0007, 32'hff_ffff);
    expect_write(16'h0008, 32'hffff_ffff, DONE);
    expect_read(16'h0008, 32'hff);
    expect_write(16'h0009, 32'hffff_ffff, DONE);
    expect_read(16'h0009, 32'hff);
    expect_write(16'h000a, 32'h8765_4321, DONE);
    expect_read(16'h000a, 32'h8765_4321);
    expect_write(16'h0001, 32'h0000_0005, DONE);
    expect_read(16'h0001, 32'h5);
    expect_write(16'h0002, 32'h0000_0000, DONE);
    expect_read(16'h0002, 32'h0);

    $display("test: errors");
    expect_status(1'b0, 16'h000b, 0, ERROR);
    expect_status(1'b0, 16'h000f, 0, ERROR);
    expect_status(1'b0, 16'h0015, 0, ERROR);
    expect_status(1'b0, 16'h0100, 0, ERROR);
    expect_status(1'b0, 16'h0fff, 0, ERROR);
    expect_status(1'b0, 16'h1c00, 0, ERROR);
    expect_status(1'b0, 16'h1fff, 0, ERROR);
    expect_status(1'b0, 16'h2000, 0, ERROR);
    expect_status(1'b0, 16'hffff, 0, ERROR);
    expect_status(1'b0, table_address(5, 3, 1), 0, ERROR);
    expect_status(1'b1, table_address(5, 3, 1), 32'h1234_5678, ERROR);
    expect_status(1'b1, 16'h0000, 32'h1234_5678, ERROR);
    expect_status(1'b1, 16'h0010, 32'h1234_5678, ERROR);
    expect_status(1'b1, 16'h0014, 32'h1234_5678, ERROR);
    expect_status(1'b1, 16'h0015, 32'h1234_5678, ERROR);
    expect_read(16'h0000, 32'h5353_0100 + NUM_WINDOWS);

    $display("test: sample apply with clk_smp stopped");
    smp_run = 1'b0;
    wait_cycles(2);
    expect_write(16'h0001, 32'h1, DONE);
    expect_write(16'h0003, 32'hbeef, DONE);
    expect_write(16'h0004, 32'h123, DONE);
    expect_write(16'h0005, 32'h7, DONE);
    expect_write(16'h0006, 32'd100, DONE);
    expect_write(16'h0007, 32'h12_3456, DONE);
    expect_write(16'h0008, 32'h42, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    expect_read(16'h0002, 32'h1);
    expect_write(16'h0003, 32'h1111, BUSY);
    expect_read(16'h0003, 32'hbeef);
    expect_write(16'h0001, 32'h0, BUSY);
    expect_write(16'h0008, 32'h0, BUSY);
    expect_write(16'h0002, 32'h1, BUSY);
    expect_write(16'h0002, 32'h3, BUSY);
    expect_read(16'h0001, 32'h1);
    expect_read(16'h0002, 32'h1);
    expect_write(16'h0009, 32'h21, DONE);
    expect_write(16'h0002, 32'h0, DONE);
    wait_cycles(60);
    expect_read(16'h0002, 32'h1);
    check(smp_taken_count == 0 && cfg_sync_pattern == 16'h0, "sample set taken while clk_smp stopped");

    $display("test: sample apply held off by a crossing");
    smp_take_allowed = 1'b0;
    smp_run = 1'b1;
    wait_cycles(40);
    expect_read(16'h0002, 32'h1);
    check(smp_taken_count == 0, "sample set taken while not allowed");
    smp_take_allowed = 1'b1;
    wait_apply_clear(0);
    check(smp_taken_count == 1, $sformatf("sample set taken %0d times", smp_taken_count));
    check(cfg_enable && cfg_sync_pattern == 16'hbeef && cfg_sync_threshold == 10'h123 &&
          cfg_sync_holdoff == 8'd7 && cfg_window_length == 12'd100 && cfg_osc_step == 24'h12_3456 &&
          cfg_spiral_next == 8'h42, "sample set values");
    check(cfg_kp == 0 && !cfg_learn, "core set changed by a sample apply");
    expect_write(16'h0003, 32'h2222, DONE);
    check(cfg_sync_pattern == 16'hbeef, "sample copy follows the ring copy without apply");

    $display("test: core apply with clk_core stopped");
    core_run = 1'b0;
    wait_cycles(2);
    expect_write(16'h0001, 32'h7, DONE);
    expect_write(16'h000a, 32'h0bad_cafe, DONE);
    expect_write(16'h0002, 32'h2, DONE);
    expect_read(16'h0002, 32'h2);
    expect_write(16'h0009, 32'h55, BUSY);
    expect_write(16'h000a, 32'h0, BUSY);
    expect_write(16'h0001, 32'h0, BUSY);
    expect_write(16'h0002, 32'h2, BUSY);
    expect_write(16'h0003, 32'h3333, DONE);
    expect_read(16'h0009, 32'h21);
    wait_cycles(40);
    expect_read(16'h0002, 32'h2);
    core_run = 1'b1;
    wait_apply_clear(1);
    check(core_taken_count == 1, $sformatf("core set taken %0d times", core_taken_count));
    check(cfg_learn && cfg_loop && cfg_kp == 4'h1 && cfg_ki == 4'h2 && cfg_freq_base == 32'h0bad_cafe,
          "core set values");

    $display("test: both applies in one write");
    expect_write(16'h0004, 32'h0aa, DONE);
    expect_write(16'h0009, 32'h43, DONE);
    expect_write(16'h0002, 32'h3, DONE);
    wait_apply_clear(0);
    wait_apply_clear(1);
    check(smp_taken_count == 2 && core_taken_count == 2, "double apply counts");
    check(cfg_sync_threshold == 10'h0aa && cfg_sync_pattern == 16'h3333 && cfg_kp == 4'h3 && cfg_ki == 4'h4,
          "double apply values");

    $display("test: clk_smp stopped with the apply acknowledge raised");
    expect_write(16'h0003, 32'h5a5a, DONE);
    arm_smp_stop_on_ack = 1'b1;
    expect_write(16'h0002, 32'h1, DONE);
    wait_cycles(10);
    check(!smp_run && smp_cfg_ack && !smp_cfg_req, "clk_smp not stopped with the acknowledge");
    check(cfg_sync_pattern == 16'h5a5a, "sample set not taken before the stop");
    expect_read(16'h0002, 32'h1);
    expect_write(16'h0003, 32'h6b6b, BUSY);
    expect_write(16'h0002, 32'h1, BUSY);
    smp_run = 1'b1;
    wait_apply_clear(0);
    expect_write(16'h0003, 32'h6b6b, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    wait_apply_clear(0);
    check(cfg_sync_pattern == 16'h6b6b, "sample set after a stop with the acknowledge raised");

    $display("test: clk_smp stopped with the acknowledge raised and the request level low");
    expect_write(16'h0003, 32'h7c7c, DONE);
    arm_smp_stop_on_drop = 1'b1;
    expect_write(16'h0002, 32'h1, DONE);
    wait_cycles(10);
    check(!smp_run && smp_cfg_ack && !u_smp_config.req_sync, "clk_smp not stopped as its request fell");
    expect_read(16'h0002, 32'h1);
    expect_write(16'h0003, 32'h6b6b, BUSY);
    expect_write(16'h0002, 32'h1, BUSY);
    smp_run = 1'b1;
    wait_apply_clear(0);
    expect_write(16'h0003, 32'h8d8d, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    wait_apply_clear(0);
    check(cfg_sync_pattern == 16'h8d8d, "sample set after a stop with the request level low");

    $display("test: clk_core stopped with the acknowledge raised and the request level low");
    expect_write(16'h000a, 32'h2468_ace0, DONE);
    arm_core_stop_on_drop = 1'b1;
    expect_write(16'h0002, 32'h2, DONE);
    wait_cycles(10);
    check(!core_run && core_cfg_ack && !u_core_config.req_sync, "clk_core not stopped as its request fell");
    expect_read(16'h0002, 32'h2);
    expect_write(16'h000a, 32'h1111_1111, BUSY);
    expect_write(16'h0002, 32'h2, BUSY);
    core_run = 1'b1;
    wait_apply_clear(1);
    expect_write(16'h000a, 32'h1357_0246, DONE);
    expect_write(16'h0002, 32'h2, DONE);
    wait_apply_clear(1);
    check(cfg_freq_base == 32'h1357_0246, "core set after a stop with the request level low");
    expect_write(16'h0003, 32'h3333, DONE);
    expect_write(16'h0002, 32'h1, DONE);
    wait_apply_clear(0);

    $display("test: fast domain resets");
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    #30;
    check(!cfg_enable && cfg_sync_pattern == 0 && cfg_sync_threshold == 10'h1ff && cfg_sync_holdoff == 8'd2 &&
          cfg_window_length == 12'd64 && cfg_osc_step == 0 && cfg_spiral_next == 0, "sample set after reset");
    check(!cfg_learn && !cfg_loop && cfg_kp == 0 && cfg_ki == 0 && cfg_freq_base == 0, "core set after reset");
    expect_read(16'h0003, 32'h3333);
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    expect_write(16'h0002, 32'h1, DONE);
    wait_apply_clear(0);
    check(cfg_sync_pattern == 16'h3333, "sample set applied after reset");

    $display("test: snapshots");
    wait_cycles(40);
    read_register(16'h0014, value);
    wait_cycles(40);
    read_register(16'h0014, value2);
    check(value2[15:0] > value[15:0] + 2 && value2[31:16] > value[31:16] + 2,
          $sformatf("snapshot counts %08x then %08x", value, value2));
    read_register(16'h0010, value);
    read_register(16'h0010, value2);
    check(value2 > value, "SMP_STATUS not refreshed");
    read_register(16'h0011, value);
    check(value != 0, "SMP_DROPS empty");
    read_register(16'h0012, value);
    read_register(16'h0012, value2);
    check(value2 > value, "CORE_STATUS not refreshed");
    read_register(16'h0013, value);
    check(value != 0, "CORE_FREQ empty");

    smp_run = 1'b0;
    wait_cycles(10);
    read_register(16'h0014, value);
    read_register(16'h0010, frame_word0);
    wait_cycles(60);
    read_register(16'h0014, value2);
    read_register(16'h0010, frame_word1);
    check(value2[15:0] == value[15:0], "sample snapshot count moved while clk_smp stopped");
    check(value2[31:16] > value[31:16], "core snapshot count stopped with clk_smp");
    check(frame_word0 == frame_word1, "SMP_STATUS moved while clk_smp stopped");
    smp_run = 1'b1;
    wait_cycles(20);
    read_register(16'h0014, value);
    check(value[15:0] > value2[15:0], "sample snapshot count did not resume");

    rst_core_n = 1'b0;
    wait_cycles(10);
    read_register(16'h0014, value);
    read_register(16'h0012, frame_word0);
    wait_cycles(40);
    read_register(16'h0014, value2);
    read_register(16'h0012, frame_word1);
    check(value2[31:16] == value[31:16], "core snapshot count moved during core reset");
    check(frame_word0 == frame_word1, "CORE_STATUS moved during core reset");
    rst_core_n = 1'b1;
    wait_cycles(20);
    read_register(16'h0012, frame_word1);
    check(frame_word1 < frame_word0, "CORE_STATUS did not restart after core reset");

    $display("test: table read with a late core");
    serve_delay = 800;
    transact(1'b0, table_address(2, 7, 0), 32'h0, status, value);
    check(status == BUSY, "first table read not busy");
    expect_status(1'b0, table_address(3, 9, 1), 32'h0, BUSY);
    expect_status(1'b1, table_address(1, 9, 0), 32'h1, BUSY);
    expect_status(1'b1, table_address(5, 9, 0), 32'h1, BUSY);
    check(u_regs.access_state == 2'd1 && served_count == 0, "first access no longer outstanding");
    repeat_until_done(1'b0, table_address(2, 7, 0), 32'h0, value, tries);
    check(value == tables[2][7][31:0], $sformatf("table 2 entry 7 low read 0x%08x", value));
    check(tries > 1, "late table read done at once");
    repeat_until_done(1'b0, table_address(4, 200, 1), 32'h0, value, tries);
    check(value == tables[4][200][63:32], "table 4 entry 200 high");
    serve_delay = 3;
    repeat_until_done(1'b0, table_address(0, 255, 0), 32'h0, value, tries);
    check(value == tables[0][255][31:0], "table 0 entry 255 low");
    repeat_until_done(1'b0, table_address(5, 17, 0), 32'h0, value, tries);
    check(value == tables[5][17][31:0], "u_applied entry 17");

    $display("test: table writes");
    expect_write(table_address(1, 5, 0), 32'haaaa_5555, DONE);
    repeat_until_done(1'b1, table_address(1, 5, 1), 32'h1234_5678, value, tries);
    check(tries > 1, "high write done at once");
    check(tables[1][5] == 64'h1234_5678_aaaa_5555, $sformatf("table 1 entry 5 is %016x", tables[1][5]));
    repeat_until_done(1'b0, table_address(1, 5, 0), 32'h0, value, tries);
    check(value == 32'haaaa_5555, "table 1 entry 5 low read back");
    repeat_until_done(1'b0, table_address(1, 5, 1), 32'h0, value, tries);
    check(value == 32'h1234_5678, "table 1 entry 5 high read back");
    repeat_until_done(1'b1, table_address(5, 9, 0), 32'hcafe_f00d, value, tries);
    check(tables[5][9] == 64'h0000_0000_cafe_f00d, "u_applied entry 9 write");
    repeat_until_done(1'b0, table_address(5, 9, 0), 32'h0, value, tries);
    check(value == 32'hcafe_f00d, "u_applied entry 9 read back");

    $display("test: staged low half kept across a register read");
    expect_write(table_address(1, 6, 0), 32'h0bad_cafe, DONE);
    expect_read(16'h0000, 32'h5353_0100 + NUM_WINDOWS);
    repeat_until_done(1'b1, table_address(1, 6, 1), 32'h600d_f00d, value, tries);
    check(tables[1][6] == 64'h600d_f00d_0bad_cafe, $sformatf("table 1 entry 6 is %016x", tables[1][6]));

    $display("test: write started but never repeated");
    expect_write(table_address(3, 40, 0), 32'h0102_0304, DONE);
    expect_write(table_address(3, 40, 1), 32'h0506_0708, BUSY);
    wait_cycles(30);
    check(tables[3][40] == 64'h0506_0708_0102_0304, "started write not performed");
    repeat_until_done(1'b0, table_address(3, 41, 0), 32'h0, value, tries);
    check(value == tables[3][41][31:0], "read after a dropped write result");

    $display("test: different frame discards a held result");
    serve_delay = 3;
    expect_status(1'b0, table_address(0, 1, 0), 32'h0, BUSY);
    wait_cycles(30);
    check(u_regs.access_state == 2'd2, "result not held");
    expect_status(1'b0, table_address(0, 2, 0), 32'h0, BUSY);
    repeat_until_done(1'b0, table_address(0, 2, 0), 32'h0, value, tries);
    check(value == tables[0][2][31:0], "discarding read got the wrong entry");
    expect_status(1'b0, table_address(0, 1, 0), 32'h0, BUSY);
    repeat_until_done(1'b0, table_address(0, 1, 0), 32'h0, value, tries);
    check(value == tables[0][1][31:0], "restarted read got the wrong entry");
    expect_status(1'b0, table_address(0, 4, 0), 32'h0, BUSY);
    wait_cycles(30);
    check(u_regs.access_state == 2'd2, "result not held");
    expect_write(table_address(2, 4, 0), 32'h7777_7777, DONE);
    expect_status(1'b0, table_address(0, 4, 0), 32'h0, BUSY);
    repeat_until_done(1'b0, table_address(0, 4, 0), 32'h0, value, tries);
    check(value == tables[0][4][31:0], "read restarted after a staged write");
    expect_status(1'b0, table_address(0, 3, 0), 32'h1, BUSY);
    wait_cycles(30);
    expect_status(1'b0, table_address(0, 3, 0), 32'h2, BUSY);
    repeat_until_done(1'b0, table_address(0, 3, 0), 32'h2, value, tries);
    check(value == tables[0][3][31:0], "read with other data bytes");

    $display("test: clk_core stopped before the acknowledge");
    serve_delay = 30;
    arm_stop_on_req = 1'b1;
    expect_status(1'b0, table_address(2, 10, 0), 32'h0, BUSY);
    check(!core_run, "clk_core not stopped");
    check(tbl_ack == 1'b0, "core answered before its clock stopped");
    for (int i = 0; i < 20; i++) begin
      expect_status(1'b0, table_address(2, 11, 0), 32'h0, BUSY);
      expect_status(1'b0, table_address(2, 10, 0), 32'h0, BUSY);
    end
    core_run = 1'b1;
    repeat_until_done(1'b0, table_address(2, 11, 0), 32'h0, value, tries);
    check(value == tables[2][11][31:0], $sformatf("read after a stalled access gave 0x%08x", value));

    $display("test: clk_core stopped with the acknowledge raised");
    serve_delay = 0;
    arm_stop_on_ack = 1'b1;
    expect_status(1'b0, table_address(4, 20, 0), 32'h0, BUSY);
    check(!core_run && tbl_ack, "clk_core not stopped with the acknowledge");
    repeat_until_done(1'b0, table_address(4, 20, 0), 32'h0, value, tries);
    check(value == tables[4][20][31:0], "held result while the handshake closes");
    for (int i = 0; i < 10; i++) begin
      expect_status(1'b0, table_address(4, 21, 0), 32'h0, BUSY);
    end
    core_run = 1'b1;
    repeat_until_done(1'b0, table_address(4, 21, 0), 32'h0, value, tries);
    check(value == tables[4][21][31:0], $sformatf("read after a stale acknowledge gave 0x%08x", value));

    $display("test: busy frame discards a result held while the handshake closes");
    arm_stop_on_ack = 1'b1;
    expect_status(1'b0, table_address(4, 23, 0), 32'h0, BUSY);
    check(!core_run && tbl_ack, "clk_core not stopped with the acknowledge");
    wait_cycles(30);
    check(u_regs.access_state == 2'd2, "result not held");
    expect_status(1'b0, table_address(4, 24, 0), 32'h0, BUSY);
    for (int i = 0; i < 5; i++) begin
      expect_status(1'b0, table_address(4, 23, 0), 32'h0, BUSY);
    end
    tables[4][23] = 64'h0123_4567_89ab_cdef;
    core_run = 1'b1;
    repeat_until_done(1'b0, table_address(4, 23, 0), 32'h0, value, tries);
    check(value == 32'h89ab_cdef, $sformatf("read after a discarded result gave 0x%08x", value));

    $display("test: core reset during an access");
    serve_delay = 30;
    arm_reset_on_req = 1'b1;
    expect_status(1'b0, table_address(1, 30, 1), 32'h0, BUSY);
    check(!rst_core_n, "core not in reset");
    check(tbl_ack == 1'b0, "core answered before its reset");
    for (int i = 0; i < 5; i++) expect_status(1'b0, table_address(1, 30, 1), 32'h0, BUSY);
    rst_core_n = 1'b1;
    repeat_until_done(1'b0, table_address(1, 30, 1), 32'h0, value, tries);
    check(value == tables[1][30][63:32], "read across a core reset");

    $display("test: partial frames");
    bytes = new[12];
    for (int k = 0; k < 12; k++) bytes[k] = request_byte(8'h53, 1'b1, 16'h0003, 32'h4444_4444, k % 8);
    send_bytes(bytes, 5, start);
    send_bytes(bytes, 7, start2);
    send_bytes(bytes, 1, start2);
    wait_cycles(30);
    expect_read(16'h0003, 32'h3333);
    send_bytes(bytes, 12, start);
    expected_frames++;
    read_frame(start, frame);
    check_isolated(start);
    check(frame[1][7:4] == DONE, "frame followed by extra bytes");
    expect_read(16'h0003, 32'h4444);

    $display("test: other node addresses");
    foreach (frame2[k]) frame2[k] = 8'(8'h31 * k + 8'h1d);
    for (int node = 0; node < 256; node += 17) begin
      if (node == 8'h53) continue;
      bytes = new[8];
      for (int k = 0; k < 8; k++) bytes[k] = frame2[k];
      bytes[0] = 8'(node);
      bytes[1] = 8'hf1;
      send_bytes(bytes, 8, start);
      expected_frames++;
      read_frame(start, frame);
      check_isolated(start);
      for (int k = 0; k < 8; k++) check(frame[k] == bytes[k], $sformatf("node 0x%02x byte %0d changed", node, k));
    end
    bytes = new[8];
    for (int k = 0; k < 8; k++) bytes[k] = request_byte(8'h53, 1'b0, 16'h0000, 32'hffff_ffff, k);
    bytes[1] = 8'hfe;
    send_bytes(bytes, 8, start);
    expected_frames++;
    read_frame(start, frame);
    check(frame[1] == 8'h1e, $sformatf("request status bits not replaced: 0x%02x", frame[1]));
    check({frame[7], frame[6], frame[5], frame[4]} == 32'h5353_0100 + NUM_WINDOWS, "ID with status bits set");

    $display("test: back-to-back frames");
    bytes = new[40];
    for (int k = 0; k < 8; k++) bytes[k]      = request_byte(8'h53, 1'b1, 16'h0008, 32'h0000_00a7, k);
    for (int k = 0; k < 8; k++) bytes[8 + k]  = request_byte(8'h53, 1'b0, 16'h0008, 32'h0, k);
    for (int k = 0; k < 8; k++) bytes[16 + k] = request_byte(8'h12, 1'b1, 16'hbeef, 32'h0102_0304, k);
    for (int k = 0; k < 8; k++) bytes[24 + k] = request_byte(8'h53, 1'b0, 16'h0000, 32'h0, k);
    for (int k = 0; k < 8; k++) bytes[32 + k] = request_byte(8'h53, 1'b0, 16'h0015, 32'h0, k);
    send_bytes(bytes, 40, start);
    expected_frames += 5;
    while (cycle < start + 60) @(negedge clk_ring);
    check(out_log[start + 9][8] == 1'b0 && out_log[start + 50][8] == 1'b0, "back-to-back run edges");
    for (int f = 0; f < 5; f++) begin
      for (int k = 0; k < 8; k++) frame[k] = out_log[start + 10 + 8 * f + k][7:0];
      for (int k = 0; k < 8; k++) check(out_log[start + 10 + 8 * f + k][8], "back-to-back byte not valid");
      check(frame[0] == bytes[8 * f], "back-to-back node byte");
      case (f)
        0: check(frame[1][7:4] == DONE, "back-to-back write");
        1: check(frame[1][7:4] == DONE && frame[4] == 8'ha7, "back-to-back read after write");
        2: for (int k = 0; k < 8; k++) check(frame[k] == bytes[16 + k], "back-to-back pass-through");
        3: check({frame[7], frame[6], frame[5], frame[4]} == 32'h5353_0100 + NUM_WINDOWS, "back-to-back ID");
        default: check(frame[1][7:4] == ERROR && frame[4] == 0, "back-to-back error");
      endcase
    end

    $display("test: ring reset");
    bytes = new[8];
    for (int k = 0; k < 8; k++) bytes[k] = request_byte(8'h53, 1'b1, 16'h0003, 32'h5555, k);
    @(negedge clk_ring);
    for (int k = 0; k < 8; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[k];
      if (k == 4) #5 rst_ring_n = 1'b0;
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wait_cycles(3);
    check(!ring_out_valid && ring_out_data == 0, "output during ring reset");
    @(negedge clk_ring);
    #2 rst_ring_n = 1'b1;
    bytes = new[8];
    for (int k = 0; k < 8; k++) bytes[k] = request_byte(8'h53, 1'b0, 16'h0004, 32'h0, k);
    ring_in_valid = 1'b1;
    ring_in_data  = bytes[0];
    start = cycle + 1;
    for (int k = 1; k < 8; k++) begin
      @(negedge clk_ring);
      ring_in_data = bytes[k];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    expected_frames++;
    read_frame(start, frame);
    check(frame[1][7:4] == DONE && {frame[7], frame[6], frame[5], frame[4]} == 32'h1ff,
          "frame in the first cycle after ring reset");
    expect_read(16'h0003, 32'h0);

    $display("test: ring reset with a stale table acknowledge");
    serve_delay = 0;
    arm_stop_on_ack = 1'b1;
    expect_status(1'b0, table_address(2, 50, 0), 32'h0, BUSY);
    check(!core_run && tbl_ack, "clk_core not stopped with the acknowledge");
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    wait_cycles(2);
    rst_ring_n = 1'b1;
    for (int i = 0; i < 10; i++) expect_status(1'b0, table_address(2, 51, 0), 32'h0, BUSY);
    core_run = 1'b1;
    repeat_until_done(1'b0, table_address(2, 51, 0), 32'h0, value, tries);
    check(value == tables[2][51][31:0], $sformatf("read after ring reset gave 0x%08x", value));
    read_register(16'h0014, value);
    check(value[15:0] != 0 && value[31:16] != 0, "snapshots after ring reset");

    $display("test: ring reset with no apply waiting");
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    release_ring_reset();
    wait_cycles(1);
    check(!u_regs.smp_pending && !u_regs.core_pending, "sets still pending with no request held");
    smp_written = SMP_RESET;
    core_written = CORE_RESET;

    // Each case runs twice, with A and then B as the waiting set, so that
    // every bit of the set differs from its reset value in one of the runs
    for (int pass = 0; pass < 2; pass++) begin
      smp_waiting  = pass ? SMP_B : SMP_A;
      smp_next     = pass ? SMP_A : SMP_B;
      core_waiting = pass ? CORE_B : CORE_A;
      core_next    = pass ? CORE_A : CORE_B;
      $display("test: ring reset cases with set %s waiting", smp_name(smp_waiting));

      // The ring reset falls between two sample edges, and the first edge that
      // allows the take comes from one edge before it to three after it. The
      // domain takes the waiting set whole while its synchronized request is up
      // (edges 0 to 2), and drops it after that.
      for (int allowed = 0; allowed <= 3; allowed++) begin
        $display("test: ring reset with a sample apply waiting, take allowed on edge %0d", allowed);
        hold_smp_apply();
        taken_before = smp_taken_count;
        @(negedge clk_smp);
        if (allowed == 0) begin
          smp_take_allowed = 1'b1;
          @(negedge clk_smp);
        end
        rst_ring_n = 1'b0;
        if (allowed > 0) begin
          repeat (allowed - 1) @(negedge clk_smp);
          smp_take_allowed = 1'b1;
        end
        repeat (6) @(negedge clk_smp);
        check(smp_domain == ((allowed <= 2) ? smp_waiting : SMP_OLD),
              $sformatf("sample domain holds %s after a ring reset, take allowed on edge %0d",
                        smp_name(smp_domain), allowed));
        check(smp_taken_count == taken_before + ((allowed <= 2) ? 1 : 0), "sample takes across a ring reset");
        release_ring_reset();
        smp_written = SMP_RESET;
        core_written = CORE_RESET;
        wait_apply_clear(0);
        expect_smp_registers(SMP_RESET);
        check(smp_domain == ((allowed <= 2) ? smp_waiting : SMP_OLD), "sample domain changed after the ring reset");
        apply_smp_set(smp_next);
      end

      for (int allowed = 0; allowed <= 3; allowed++) begin
        $display("test: ring reset with a core apply waiting, take allowed on edge %0d", allowed);
        hold_core_apply();
        taken_before = core_taken_count;
        @(negedge clk_core);
        if (allowed == 0) begin
          core_take_allowed = 1'b1;
          @(negedge clk_core);
        end
        rst_ring_n = 1'b0;
        if (allowed > 0) begin
          repeat (allowed - 1) @(negedge clk_core);
          core_take_allowed = 1'b1;
        end
        repeat (6) @(negedge clk_core);
        check(core_domain == ((allowed <= 2) ? core_waiting : CORE_OLD),
              $sformatf("core domain holds %s after a ring reset, take allowed on edge %0d",
                        core_name(core_domain), allowed));
        check(core_taken_count == taken_before + ((allowed <= 2) ? 1 : 0), "core takes across a ring reset");
        release_ring_reset();
        smp_written = SMP_RESET;
        core_written = CORE_RESET;
        wait_apply_clear(1);
        expect_core_registers(CORE_RESET);
        check(core_domain == ((allowed <= 2) ? core_waiting : CORE_OLD), "core domain changed after the ring reset");
        apply_core_set(core_next);
      end

      // The clock stops with the request synchronized, before the ring reset
      // (both stages at 1) or one edge after it (only the output stage at 1).
      // Every write of the set and every apply of it is busy until the clock
      // runs again and the request is seen low. The domain then takes the set on
      // its first or second edge if allowed, or drops it.
      for (int variant = 0; variant < 4; variant++) begin
        $display("test: clk_smp stopped %s the ring reset, take %s after restart",
                 variant[0] ? "one edge after" : "before", variant[1] ? "held off" : "allowed");
        hold_smp_apply();
        taken_before = smp_taken_count;
        @(negedge clk_smp);
        if (!variant[0]) begin
          smp_run = 1'b0;
          wait_cycles(2);
          @(negedge clk_ring);
          rst_ring_n = 1'b0;
        end else begin
          rst_ring_n = 1'b0;
          @(posedge clk_smp);
          smp_run = 1'b0;
        end
        release_ring_reset();
        smp_written = SMP_RESET;
        core_written = CORE_RESET;
        check(u_smp_config.req_sync && !smp_cfg_ack, "stopped sample domain lost its request");
        expect_smp_blocked(8, SMP_OLD);
        smp_take_allowed = !variant[1];
        smp_run = 1'b1;
        repeat (4) @(negedge clk_smp);
        smp_take_allowed = 1'b1;
        wait_apply_clear(0);
        check(smp_domain == (variant[1] ? SMP_OLD : smp_waiting),
              $sformatf("sample domain holds %s after restart", smp_name(smp_domain)));
        check(smp_taken_count == taken_before + (variant[1] ? 0 : 1), "sample takes after restart");
        expect_smp_registers(SMP_RESET);
        apply_smp_set(smp_next);
      end

      for (int variant = 0; variant < 4; variant++) begin
        $display("test: clk_core stopped %s the ring reset, take %s after restart",
                 variant[0] ? "one edge after" : "before", variant[1] ? "held off" : "allowed");
        hold_core_apply();
        taken_before = core_taken_count;
        @(negedge clk_core);
        if (!variant[0]) begin
          core_run = 1'b0;
          wait_cycles(2);
          @(negedge clk_ring);
          rst_ring_n = 1'b0;
        end else begin
          rst_ring_n = 1'b0;
          @(posedge clk_core);
          core_run = 1'b0;
        end
        release_ring_reset();
        smp_written = SMP_RESET;
        core_written = CORE_RESET;
        check(u_core_config.req_sync && !core_cfg_ack, "stopped core domain lost its request");
        expect_core_blocked(8, CORE_OLD);
        core_take_allowed = !variant[1];
        core_run = 1'b1;
        repeat (4) @(negedge clk_core);
        core_take_allowed = 1'b1;
        wait_apply_clear(1);
        check(core_domain == (variant[1] ? CORE_OLD : core_waiting),
              $sformatf("core domain holds %s after restart", core_name(core_domain)));
        check(core_taken_count == taken_before + (variant[1] ? 0 : 1), "core takes after restart");
        expect_core_registers(CORE_RESET);
        apply_core_set(core_next);
      end

      // The domain takes the set just before the ring reset and stops two edges
      // after it, with its request level low and the acknowledge still raised
      $display("test: clk_smp stopped across a ring reset with the set taken");
      hold_smp_apply();
      taken_before = smp_taken_count;
      @(negedge clk_smp);
      smp_take_allowed = 1'b1;
      @(negedge clk_smp);
      rst_ring_n = 1'b0;
      @(posedge clk_smp);
      @(posedge clk_smp);
      smp_run = 1'b0;
      release_ring_reset();
      smp_written = SMP_RESET;
      core_written = CORE_RESET;
      check(!u_smp_config.req_sync && smp_cfg_ack, "sample domain not stopped with its acknowledge alone");
      expect_smp_blocked(4, smp_waiting);
      smp_run = 1'b1;
      wait_apply_clear(0);
      check(smp_domain == smp_waiting && smp_taken_count == taken_before + 1, "waiting sample set not taken once");
      apply_smp_set(smp_next);

      $display("test: clk_core stopped across a ring reset with the set taken");
      hold_core_apply();
      taken_before = core_taken_count;
      @(negedge clk_core);
      core_take_allowed = 1'b1;
      @(negedge clk_core);
      rst_ring_n = 1'b0;
      @(posedge clk_core);
      @(posedge clk_core);
      core_run = 1'b0;
      release_ring_reset();
      smp_written = SMP_RESET;
      core_written = CORE_RESET;
      check(!u_core_config.req_sync && core_cfg_ack, "core domain not stopped with its acknowledge alone");
      expect_core_blocked(4, core_waiting);
      core_run = 1'b1;
      wait_apply_clear(1);
      check(core_domain == core_waiting && core_taken_count == taken_before + 1, "waiting core set not taken once");
      apply_core_set(core_next);

      // The clock runs again while the next set is being written, as firmware
      // that does not wait for APPLY to read 0 would do. The domain takes the
      // waiting set whole.
      $display("test: clk_smp restarted while the next set is written");
      hold_smp_apply();
      taken_before = smp_taken_count;
      @(negedge clk_smp);
      smp_run = 1'b0;
      wait_cycles(2);
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      release_ring_reset();
      smp_written = SMP_RESET;
      core_written = CORE_RESET;
      smp_restart_delay = 50;
      write_smp_set(smp_next, 4'd0);
      write_smp_set(smp_next, 4'd0);
      check(smp_run && smp_restart_delay == 0, "clk_smp not restarted during the writes");
      wait_apply_clear(0);
      check(smp_domain == smp_waiting, $sformatf("sample domain holds %s after a restart during writes", smp_name(smp_domain)));
      check(smp_taken_count == taken_before + 1, "sample takes after a restart during writes");
      apply_smp_set(smp_next);

      $display("test: clk_core restarted while the next set is written");
      hold_core_apply();
      taken_before = core_taken_count;
      @(negedge clk_core);
      core_run = 1'b0;
      wait_cycles(2);
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      release_ring_reset();
      smp_written = SMP_RESET;
      core_written = CORE_RESET;
      core_restart_delay = 30;
      write_core_set(core_next, 4'd0);
      write_core_set(core_next, 4'd0);
      check(core_run && core_restart_delay == 0, "clk_core not restarted during the writes");
      wait_apply_clear(1);
      check(core_domain == core_waiting, $sformatf("core domain holds %s after a restart during writes", core_name(core_domain)));
      check(core_taken_count == taken_before + 1, "core takes after a restart during writes");
      apply_core_set(core_next);

    end

    wait_cycles(30);
    check(out_bytes == 8 * expected_frames,
          $sformatf("%0d output bytes for %0d frames", out_bytes, expected_frames));

    if (errors == 0) $display("PASS: ring_tb, %0d frames", expected_frames);
    else $display("FAIL: ring_tb, %0d errors", errors);
    $finish;
  end

endmodule
