// Ring registers

module ssw_regs #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_wdata,
  output logic [3:0]  resp_status,
  output logic [31:0] resp_rdata,

  output logic        smp_cfg_req,
  output logic        smp_cfg_enable,
  output logic [15:0] smp_cfg_sync_pattern,
  output logic [9:0]  smp_cfg_sync_threshold,
  output logic [7:0]  smp_cfg_sync_holdoff,
  output logic [11:0] smp_cfg_window_length,
  output logic [23:0] smp_cfg_osc_step,
  output logic [7:0]  smp_cfg_spiral_next,
  input  logic        smp_cfg_ack,
  input  logic        smp_cfg_seen,

  output logic        core_cfg_req,
  output logic        core_cfg_learn,
  output logic        core_cfg_loop,
  output logic [3:0]  core_cfg_kp,
  output logic [3:0]  core_cfg_ki,
  output logic [31:0] core_cfg_freq_base,
  input  logic        core_cfg_ack,
  input  logic        core_cfg_seen,

  output logic        smp_snap_req,
  input  logic        smp_snap_ack,
  input  logic [63:0] smp_snap_data,

  output logic        core_snap_req,
  input  logic        core_snap_ack,
  input  logic [63:0] core_snap_data,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic [2:0]  tbl_table,
  output logic [7:0]  tbl_index,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata
);

  localparam logic [3:0] STATUS_DONE  = 4'd1;
  localparam logic [3:0] STATUS_BUSY  = 4'd2;
  localparam logic [3:0] STATUS_ERROR = 4'd3;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_APPLY          = 16'h0002;
  localparam logic [15:0] ADDR_SYNC_PATTERN   = 16'h0003;
  localparam logic [15:0] ADDR_SYNC_THRESHOLD = 16'h0004;
  localparam logic [15:0] ADDR_SYNC_HOLDOFF   = 16'h0005;
  localparam logic [15:0] ADDR_WINDOW_LENGTH  = 16'h0006;
  localparam logic [15:0] ADDR_OSC_STEP       = 16'h0007;
  localparam logic [15:0] ADDR_SPIRAL_NEXT    = 16'h0008;
  localparam logic [15:0] ADDR_LOOP_GAIN      = 16'h0009;
  localparam logic [15:0] ADDR_FREQ_BASE      = 16'h000a;
  localparam logic [15:0] ADDR_SMP_STATUS     = 16'h0010;
  localparam logic [15:0] ADDR_SMP_DROPS      = 16'h0011;
  localparam logic [15:0] ADDR_CORE_STATUS    = 16'h0012;
  localparam logic [15:0] ADDR_CORE_FREQ      = 16'h0013;
  localparam logic [15:0] ADDR_SNAPSHOTS      = 16'h0014;

  localparam logic [31:0] ID_VALUE = 32'h5353_0100 + 32'(NUM_WINDOWS);

  localparam logic [2:0] TABLE_APPLIED = 3'd5;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_HELD
  } access_state_t;

  logic smp_cfg_ack_sync;
  logic core_cfg_ack_sync;
  logic smp_cfg_seen_sync;
  logic core_cfg_seen_sync;
  logic smp_snap_ack_sync;
  logic smp_snap_ack_last;
  logic smp_snap_armed;
  logic smp_snap_copy;
  logic core_snap_ack_sync;
  logic core_snap_ack_last;
  logic core_snap_armed;
  logic core_snap_copy;
  logic tbl_ack_sync;

  logic smp_pending;
  logic core_pending;
  logic smp_apply;
  logic core_apply;
  logic tbl_handshake_open;
  logic [1:0] settle;

  logic        smp_set_enable;
  logic [15:0] smp_set_sync_pattern;
  logic [9:0]  smp_set_sync_threshold;
  logic [7:0]  smp_set_sync_holdoff;
  logic [11:0] smp_set_window_length;
  logic [23:0] smp_set_osc_step;
  logic [7:0]  smp_set_spiral_next;
  logic        core_set_learn;
  logic        core_set_loop;
  logic [3:0]  core_set_kp;
  logic [3:0]  core_set_ki;
  logic [31:0] core_set_freq_base;

  logic [63:0] smp_status;
  logic [63:0] core_status;
  logic [15:0] smp_snap_count;
  logic [15:0] core_snap_count;

  access_state_t access_state;
  logic [15:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_result;
  logic [31:0] staged_low;

  logic        is_table;
  logic [2:0]  table_id;
  logic        table_half;
  logic        table_error;
  logic        table_stage;
  logic        table_match;

  logic [31:0] register_value;
  logic        register_known;
  logic        register_writable;
  logic        smp_member;
  logic        core_member;
  logic        apply_conflict;

  logic [3:0]  status;
  logic [31:0] rdata;
  logic        write_accepted;
  logic        stage_accepted;
  logic        result_taken;
  logic        result_dropped;
  logic        access_start;
  logic        register_write;

  logic        response_clk;
  logic        sync_pattern_clk;
  logic        sync_threshold_clk;
  logic        sync_holdoff_clk;
  logic        window_length_clk;
  logic        osc_step_clk;
  logic        spiral_next_clk;
  logic        loop_gain_clk;
  logic        freq_base_clk;
  logic        smp_transfer_clk;
  logic        core_transfer_clk;
  logic        smp_snapshot_clk;
  logic        core_snapshot_clk;
  logic        staged_low_clk;
  logic        access_clk;
  logic        held_result_clk;

  // Synchronize acknowledges
  ssw_sync u_smp_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_cfg_ack),
    .q     (smp_cfg_ack_sync)
  );

  ssw_sync u_core_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_cfg_ack),
    .q     (core_cfg_ack_sync)
  );

  // Synchronize the request levels that the fast domains see
  // Both start at 1 after a ring reset, so that a set counts as pending until
  // the level of its domain has passed the two stages.
  ssw_sync #(
    .RESET_VALUE (1'b1)
  ) u_smp_cfg_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_cfg_seen),
    .q     (smp_cfg_seen_sync)
  );

  ssw_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_cfg_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_cfg_seen),
    .q     (core_cfg_seen_sync)
  );

  ssw_sync u_smp_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_snap_ack),
    .q     (smp_snap_ack_sync)
  );

  ssw_sync u_core_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_snap_ack),
    .q     (core_snap_ack_sync)
  );

  ssw_sync u_tbl_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tbl_ack),
    .q     (tbl_ack_sync)
  );

  // Track open handshakes
  // An acknowledge still high from before a ring reset keeps its handshake
  // open, so no new request can mistake it for its own. A request level that
  // a stopped or gated domain still holds does the same, so the transfer
  // copies are never reloaded while that domain may still take them.
  assign smp_pending        = smp_cfg_req | smp_cfg_ack_sync | smp_cfg_seen_sync;
  assign core_pending       = core_cfg_req | core_cfg_ack_sync | core_cfg_seen_sync;
  assign tbl_handshake_open = tbl_req | tbl_ack_sync;

  // Wait for the synchronizers to fill after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Decode register addresses
  always_comb begin
    register_value    = '0;
    register_known    = 1'b1;
    register_writable = 1'b1;
    smp_member        = 1'b0;
    core_member       = 1'b0;
    case (req_address)
      ADDR_ID: begin
        register_value    = ID_VALUE;
        register_writable = 1'b0;
      end
      // CONTROL holds fields of both sets, so either pending apply blocks it
      ADDR_CONTROL: begin
        register_value = {29'd0, core_set_loop, core_set_learn, smp_set_enable};
        smp_member     = 1'b1;
        core_member    = 1'b1;
      end
      ADDR_APPLY: begin
        register_value = {30'd0, core_pending, smp_pending};
      end
      ADDR_SYNC_PATTERN: begin
        register_value = {16'd0, smp_set_sync_pattern};
        smp_member     = 1'b1;
      end
      ADDR_SYNC_THRESHOLD: begin
        register_value = {22'd0, smp_set_sync_threshold};
        smp_member     = 1'b1;
      end
      ADDR_SYNC_HOLDOFF: begin
        register_value = {24'd0, smp_set_sync_holdoff};
        smp_member     = 1'b1;
      end
      ADDR_WINDOW_LENGTH: begin
        register_value = {20'd0, smp_set_window_length};
        smp_member     = 1'b1;
      end
      ADDR_OSC_STEP: begin
        register_value = {8'd0, smp_set_osc_step};
        smp_member     = 1'b1;
      end
      ADDR_SPIRAL_NEXT: begin
        register_value = {24'd0, smp_set_spiral_next};
        smp_member     = 1'b1;
      end
      ADDR_LOOP_GAIN: begin
        register_value = {24'd0, core_set_ki, core_set_kp};
        core_member    = 1'b1;
      end
      ADDR_FREQ_BASE: begin
        register_value = core_set_freq_base;
        core_member    = 1'b1;
      end
      ADDR_SMP_STATUS: begin
        register_value    = smp_status[31:0];
        register_writable = 1'b0;
      end
      ADDR_SMP_DROPS: begin
        register_value    = smp_status[63:32];
        register_writable = 1'b0;
      end
      ADDR_CORE_STATUS: begin
        register_value    = core_status[31:0];
        register_writable = 1'b0;
      end
      ADDR_CORE_FREQ: begin
        register_value    = core_status[63:32];
        register_writable = 1'b0;
      end
      ADDR_SNAPSHOTS: begin
        register_value    = {core_snap_count, smp_snap_count};
        register_writable = 1'b0;
      end
      default: begin
        register_known = 1'b0;
      end
    endcase
  end

  // Refuse an apply of a set that is still pending
  assign apply_conflict = (req_address == ADDR_APPLY) &&
                          ((req_wdata[0] && smp_pending) || (req_wdata[1] && core_pending));

  // Decode table addresses
  assign is_table    = (req_address[15:12] == 4'h1);
  assign table_id    = req_address[11:9];
  assign table_half  = req_address[0];
  assign table_error = (table_id > TABLE_APPLIED) || ((table_id == TABLE_APPLIED) && table_half);
  assign table_stage = req_write && !table_half && (table_id != TABLE_APPLIED);
  assign table_match = (access_state == ACCESS_HELD) &&
                       (req_address == held_address) &&
                       (req_write == held_write) &&
                       (req_wdata == held_wdata);

  // Decide the answer
  always_comb begin
    status         = STATUS_ERROR;
    rdata          = '0;
    write_accepted = 1'b0;
    stage_accepted = 1'b0;
    result_taken   = 1'b0;
    result_dropped = 1'b0;
    access_start   = 1'b0;
    if (is_table) begin
      if (table_error) begin
        status = STATUS_ERROR;
      end else if (access_state == ACCESS_WAIT) begin
        status = STATUS_BUSY;
      end else if (table_stage) begin
        status         = STATUS_DONE;
        stage_accepted = 1'b1;
        result_dropped = 1'b1;
      end else if (table_match) begin
        status       = STATUS_DONE;
        rdata        = held_write ? 32'd0 : held_result;
        result_taken = 1'b1;
      end else if (tbl_handshake_open) begin
        status         = STATUS_BUSY;
        result_dropped = 1'b1;
      end else begin
        status       = STATUS_BUSY;
        access_start = 1'b1;
      end
    end else if (!register_known || (req_write && !register_writable)) begin
      status = STATUS_ERROR;
    end else if (req_write && ((smp_member && smp_pending) ||
                               (core_member && core_pending) ||
                               apply_conflict)) begin
      status = STATUS_BUSY;
    end else begin
      status         = STATUS_DONE;
      rdata          = req_write ? 32'd0 : register_value;
      write_accepted = req_write;
    end
  end

  // Register the answer
  ssw_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_status <= '0;
      resp_rdata  <= '0;
    end else begin
      resp_status <= status;
      resp_rdata  <= rdata;
    end
  end

  // Write the readable copies
  assign register_write = req_valid && write_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_enable <= 1'b0;
      core_set_learn <= 1'b0;
      core_set_loop  <= 1'b0;
    end else if (register_write && (req_address == ADDR_CONTROL)) begin
      smp_set_enable <= req_wdata[0];
      core_set_learn <= req_wdata[1];
      core_set_loop  <= req_wdata[2];
    end
  end

  ssw_clock_gate u_sync_pattern_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_SYNC_PATTERN)),
    .test_enable (scan_en),
    .gated_clk   (sync_pattern_clk)
  );

  always_ff @(posedge sync_pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_sync_pattern <= '0;
    end else begin
      smp_set_sync_pattern <= req_wdata[15:0];
    end
  end

  ssw_clock_gate u_sync_threshold_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_SYNC_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (sync_threshold_clk)
  );

  always_ff @(posedge sync_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_sync_threshold <= 10'h1ff;
    end else begin
      smp_set_sync_threshold <= req_wdata[9:0];
    end
  end

  ssw_clock_gate u_sync_holdoff_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_SYNC_HOLDOFF)),
    .test_enable (scan_en),
    .gated_clk   (sync_holdoff_clk)
  );

  always_ff @(posedge sync_holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_sync_holdoff <= 8'd2;
    end else begin
      smp_set_sync_holdoff <= req_wdata[7:0];
    end
  end

  ssw_clock_gate u_window_length_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_WINDOW_LENGTH)),
    .test_enable (scan_en),
    .gated_clk   (window_length_clk)
  );

  always_ff @(posedge window_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_window_length <= 12'd64;
    end else begin
      smp_set_window_length <= req_wdata[11:0];
    end
  end

  ssw_clock_gate u_osc_step_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_OSC_STEP)),
    .test_enable (scan_en),
    .gated_clk   (osc_step_clk)
  );

  always_ff @(posedge osc_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_osc_step <= '0;
    end else begin
      smp_set_osc_step <= req_wdata[23:0];
    end
  end

  ssw_clock_gate u_spiral_next_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_SPIRAL_NEXT)),
    .test_enable (scan_en),
    .gated_clk   (spiral_next_clk)
  );

  always_ff @(posedge spiral_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_set_spiral_next <= '0;
    end else begin
      smp_set_spiral_next <= req_wdata[7:0];
    end
  end

  ssw_clock_gate u_loop_gain_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_LOOP_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (loop_gain_clk)
  );

  always_ff @(posedge loop_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_set_kp <= '0;
      core_set_ki <= '0;
    end else begin
      core_set_kp <= req_wdata[3:0];
      core_set_ki <= req_wdata[7:4];
    end
  end

  ssw_clock_gate u_freq_base_gate (
    .clk         (clk),
    .enable      (register_write && (req_address == ADDR_FREQ_BASE)),
    .test_enable (scan_en),
    .gated_clk   (freq_base_clk)
  );

  always_ff @(posedge freq_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_set_freq_base <= '0;
    end else begin
      core_set_freq_base <= req_wdata;
    end
  end

  // Accept an apply of each set
  assign smp_apply  = req_valid && write_accepted && (req_address == ADDR_APPLY) && req_wdata[0];
  assign core_apply = req_valid && write_accepted && (req_address == ADDR_APPLY) && req_wdata[1];

  // Load the transfer copies
  // The fast domains take these. They have no reset, so that a domain whose
  // request outlives a ring reset still takes the applied set whole. They load
  // only on an accepted apply, which needs the set not pending, so they stay
  // still for as long as the domain may take them.
  ssw_clock_gate u_smp_transfer_gate (
    .clk         (clk),
    .enable      (smp_apply),
    .test_enable (scan_en),
    .gated_clk   (smp_transfer_clk)
  );

  ssw_clock_gate u_core_transfer_gate (
    .clk         (clk),
    .enable      (core_apply),
    .test_enable (scan_en),
    .gated_clk   (core_transfer_clk)
  );

  always_ff @(posedge smp_transfer_clk) begin
    smp_cfg_enable         <= smp_set_enable;
    smp_cfg_sync_pattern   <= smp_set_sync_pattern;
    smp_cfg_sync_threshold <= smp_set_sync_threshold;
    smp_cfg_sync_holdoff   <= smp_set_sync_holdoff;
    smp_cfg_window_length  <= smp_set_window_length;
    smp_cfg_osc_step       <= smp_set_osc_step;
    smp_cfg_spiral_next    <= smp_set_spiral_next;
  end

  always_ff @(posedge core_transfer_clk) begin
    core_cfg_learn     <= core_set_learn;
    core_cfg_loop      <= core_set_loop;
    core_cfg_kp        <= core_set_kp;
    core_cfg_ki        <= core_set_ki;
    core_cfg_freq_base <= core_set_freq_base;
  end

  // Run the apply handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_cfg_req  <= 1'b0;
      core_cfg_req <= 1'b0;
    end else begin
      if (smp_apply) begin
        smp_cfg_req <= 1'b1;
      end else if (smp_cfg_ack_sync) begin
        smp_cfg_req <= 1'b0;
      end

      if (core_apply) begin
        core_cfg_req <= 1'b1;
      end else if (core_cfg_ack_sync) begin
        core_cfg_req <= 1'b0;
      end
    end
  end

  // Refresh the sample snapshot
  // An acknowledge counts only once it has been seen low after the request
  // rose, or high on two edges in a row: a domain reset sets it at any time,
  // and a high that was already on its way when the request rose must not
  // close the new handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_snap_ack_last <= 1'b0;
    end else begin
      smp_snap_ack_last <= smp_snap_ack_sync;
    end
  end

  assign smp_snap_copy = smp_snap_req && smp_snap_ack_sync && (smp_snap_armed || smp_snap_ack_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_snap_req <= 1'b0;
      smp_snap_armed <= 1'b0;
    end else if (!smp_snap_req) begin
      smp_snap_armed <= 1'b0;
      if (settle[1] && !smp_snap_ack_sync) begin
        smp_snap_req <= 1'b1;
      end
    end else begin
      if (!smp_snap_ack_sync) begin
        smp_snap_armed <= 1'b1;
      end
      if (smp_snap_copy) begin
        smp_snap_req <= 1'b0;
      end
    end
  end

  ssw_clock_gate u_smp_snapshot_gate (
    .clk         (clk),
    .enable      (smp_snap_copy),
    .test_enable (scan_en),
    .gated_clk   (smp_snapshot_clk)
  );

  always_ff @(posedge smp_snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_status     <= '0;
      smp_snap_count <= '0;
    end else begin
      smp_status     <= smp_snap_data;
      smp_snap_count <= smp_snap_count + 16'd1;
    end
  end

  // Refresh the core snapshot
  // An acknowledge counts only once it has been seen low after the request
  // rose, or high on two edges in a row: a domain reset sets it at any time,
  // and a high that was already on its way when the request rose must not
  // close the new handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_snap_ack_last <= 1'b0;
    end else begin
      core_snap_ack_last <= core_snap_ack_sync;
    end
  end

  assign core_snap_copy = core_snap_req && core_snap_ack_sync && (core_snap_armed || core_snap_ack_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_snap_req <= 1'b0;
      core_snap_armed <= 1'b0;
    end else if (!core_snap_req) begin
      core_snap_armed <= 1'b0;
      if (settle[1] && !core_snap_ack_sync) begin
        core_snap_req <= 1'b1;
      end
    end else begin
      if (!core_snap_ack_sync) begin
        core_snap_armed <= 1'b1;
      end
      if (core_snap_copy) begin
        core_snap_req <= 1'b0;
      end
    end
  end

  ssw_clock_gate u_core_snapshot_gate (
    .clk         (clk),
    .enable      (core_snap_copy),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status     <= '0;
      core_snap_count <= '0;
    end else begin
      core_status     <= core_snap_data;
      core_snap_count <= core_snap_count + 16'd1;
    end
  end

  // Stage the low half of a 64-bit entry
  ssw_clock_gate u_staged_low_gate (
    .clk         (clk),
    .enable      (req_valid && stage_accepted),
    .test_enable (scan_en),
    .gated_clk   (staged_low_clk)
  );

  always_ff @(posedge staged_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_low <= '0;
    end else begin
      staged_low <= req_wdata;
    end
  end

  // Run the table access
  // A new access starts only after the previous handshake has closed, so a
  // late acknowledge can never be taken as the answer to a newer request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      tbl_req      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_WAIT: begin
          if (tbl_ack_sync) begin
            access_state <= ACCESS_HELD;
            tbl_req      <= 1'b0;
          end
        end
        default: begin
          if (req_valid && access_start) begin
            access_state <= ACCESS_WAIT;
            tbl_req      <= 1'b1;
          end else if (req_valid && (result_taken || result_dropped)) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the table result
  ssw_clock_gate u_held_result_gate (
    .clk         (clk),
    .enable      ((access_state == ACCESS_WAIT) && tbl_ack_sync),
    .test_enable (scan_en),
    .gated_clk   (held_result_clk)
  );

  always_ff @(posedge held_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_result <= '0;
    end else begin
      held_result <= held_address[0] ? tbl_rdata[63:32] : tbl_rdata[31:0];
    end
  end

  // Hold the started access
  // access_start is never set in ACCESS_WAIT, so the held copy shares the
  // gate of the access fields without a state term in its enable.
  ssw_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (req_valid && access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
      held_write   <= 1'b0;
      held_wdata   <= '0;
    end else begin
      held_address <= req_address;
      held_write   <= req_write;
      held_wdata   <= req_wdata;
    end
  end

  // Load the access fields
  // The fields have no reset. A ring reset drops tbl_req at once, but the core
  // sees that two of its edges later and may start the access in between, so
  // the fields must keep their values until the next access starts.
  always_ff @(posedge access_clk) begin
    tbl_write <= req_write;
    tbl_table <= table_id;
    tbl_index <= req_address[8:1];
    if (!req_write) begin
      tbl_wdata <= '0;
    end else if (table_id == TABLE_APPLIED) begin
      tbl_wdata <= {32'd0, req_wdata};
    end else begin
      tbl_wdata <= {req_wdata, staged_low};
    end
  end

endmodule
