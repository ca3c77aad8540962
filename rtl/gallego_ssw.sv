// Gallego-SSW top level

module gallego_ssw #(
  parameter int NUM_WINDOWS = 6
) (
  // west
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [47:0] smp_data,
  input  logic        smp_gate,
  input  logic        smp_valid,
  input  logic        stop_req,
  output logic        stop_ack,

  // east
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        freq_valid,
  output logic [31:0] freq_word,

  // north
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_clk_en,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANE_BITS = $clog2(NUM_WINDOWS);

  // Clocks and resets
  logic smp_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_gclk;
  logic core_tick;
  logic core_next_tick;

  // Sample configuration
  logic        smp_cfg_req;
  logic        smp_cfg_ack;
  logic        smp_cfg_seen;
  logic        smp_held_enable;
  logic [15:0] smp_held_sync_pattern;
  logic [9:0]  smp_held_sync_threshold;
  logic [7:0]  smp_held_sync_holdoff;
  logic [11:0] smp_held_window_length;
  logic [23:0] smp_held_osc_step;
  logic [7:0]  smp_held_spiral_next;
  logic        smp_take_allowed;
  logic        smp_taken;
  logic        cfg_enable;
  logic [15:0] cfg_sync_pattern;
  logic [9:0]  cfg_sync_threshold;
  logic [7:0]  cfg_sync_holdoff;
  logic [11:0] cfg_window_length;
  logic [23:0] cfg_osc_step;
  logic [7:0]  cfg_spiral_next;

  // Core configuration
  logic        core_cfg_req;
  logic        core_cfg_ack;
  logic        core_cfg_seen;
  logic        core_held_learn;
  logic        core_held_loop;
  logic [3:0]  core_held_kp;
  logic [3:0]  core_held_ki;
  logic [31:0] core_held_freq_base;
  logic        core_take_allowed;
  logic        unused_core_taken;
  logic        cfg_learn;
  logic        cfg_loop;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [31:0] cfg_freq_base;

  // Status snapshots
  logic        smp_snap_req;
  logic        smp_snap_ack;
  logic [63:0] smp_snap_data;
  logic [63:0] smp_status;
  logic        core_snap_req;
  logic        core_snap_ack;
  logic [63:0] core_snap_data;
  logic [63:0] core_status;

  // Ring requests and table access
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_wdata;
  logic [3:0]  ring_resp_status;
  logic [31:0] ring_resp_rdata;
  logic        tbl_req;
  logic        tbl_write;
  logic [2:0]  tbl_table;
  logic [7:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  // Sample path
  logic                 sample_valid;
  logic [47:0]          sample_data;
  logic                 phase_restart;
  logic                 win_word;
  logic                 win_open;
  logic [LANE_BITS-1:0] win_open_lane;
  logic [2:0]           win_open_mark;
  logic [2:0]           win_open_last;
  logic                 win_close;
  logic [LANE_BITS-1:0] win_close_lane;
  logic [2:0]           win_close_last;
  logic                 win_abort;
  logic                 header_write;
  logic [31:0]          header_i;
  logic [7:0]           header_q;
  logic                 fifo_write;
  logic [31:0]          fifo_data_i;
  logic [31:0]          fifo_data_q;
  logic [8:0]           fifo_free;
  logic                 reader_ready;

  // Core path
  logic                 word_valid;
  logic [31:0]          word_i;
  logic [31:0]          word_q;
  logic                 writer_ready;
  logic                 core_ready;
  logic                 tables_clear_done;
  logic [1:0]           cordic_tag;
  logic [1:0]           cordic_out_tag;
  logic [15:0]          cordic_phase;
  logic [27:0]          cordic_magnitude;
  logic                 cordic_header_ahead;
  logic [5:0]           table_read_en;
  logic [5:0]           table_write_en;
  logic [7:0]           table_addr;
  logic [63:0]          hist_wdata;
  logic [63:0]          rpt_wdata;
  logic [31:0]          applied_wdata;
  logic [3:0][63:0]     hist_rdata;
  logic [63:0]          rpt_rdata;
  logic [31:0]          applied_rdata;
  logic                 rec_valid_q;
  logic                 timing_valid;
  logic [15:0]          timing;
  logic                 freq_valid_q;

  ssw_clocks u_clocks (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .core_clk_en (core_clk_en),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .smp_rst_n   (smp_rst_n),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .core_gclk      (core_gclk),
    .core_tick      (core_tick),
    .core_next_tick (core_next_tick)
  );

  // Sample domain
  ssw_frontend #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_frontend (
    .clk                (clk_smp),
    .rst_n              (smp_rst_n),
    .scan_en            (scan_en),
    .smp_data           (smp_data),
    .smp_gate           (smp_gate),
    .smp_valid          (smp_valid),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack),
    .cfg_enable         (cfg_enable),
    .cfg_sync_pattern   (cfg_sync_pattern),
    .cfg_sync_threshold (cfg_sync_threshold),
    .cfg_sync_holdoff   (cfg_sync_holdoff),
    .cfg_window_length  (cfg_window_length),
    .cfg_spiral_next    (cfg_spiral_next),
    .cfg_taken          (smp_taken),
    .cfg_take_allowed   (smp_take_allowed),
    .fifo_free          (fifo_free),
    .reader_ready       (reader_ready),
    .fifo_write         (fifo_write),
    .smp_status         (smp_status),
    .word_valid         (sample_valid),
    .word_data          (sample_data),
    .phase_restart      (phase_restart),
    .win_word           (win_word),
    .win_open           (win_open),
    .win_open_lane      (win_open_lane),
    .win_open_mark      (win_open_mark),
    .win_open_last      (win_open_last),
    .win_close          (win_close),
    .win_close_lane     (win_close_lane),
    .win_close_last     (win_close_last),
    .win_abort          (win_abort),
    .header_write       (header_write),
    .header_i           (header_i),
    .header_q           (header_q)
  );

  ssw_correlator #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_correlator (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .scan_en        (scan_en),
    .cfg_osc_step   (cfg_osc_step),
    .word_valid     (sample_valid),
    .word_data      (sample_data),
    .phase_restart  (phase_restart),
    .win_word       (win_word),
    .win_open       (win_open),
    .win_open_lane  (win_open_lane),
    .win_open_mark  (win_open_mark),
    .win_open_last  (win_open_last),
    .win_close      (win_close),
    .win_close_lane (win_close_lane),
    .win_close_last (win_close_last),
    .win_abort      (win_abort),
    .header_write   (header_write),
    .header_i       (header_i),
    .header_q       (header_q),
    .fifo_write     (fifo_write),
    .fifo_data_i    (fifo_data_i),
    .fifo_data_q    (fifo_data_q)
  );

  ssw_smp_config u_smp_config (
    .clk                 (clk_smp),
    .rst_n               (smp_rst_n),
    .scan_en             (scan_en),
    .apply_req           (smp_cfg_req),
    .apply_ack           (smp_cfg_ack),
    .apply_seen          (smp_cfg_seen),
    .held_enable         (smp_held_enable),
    .held_sync_pattern   (smp_held_sync_pattern),
    .held_sync_threshold (smp_held_sync_threshold),
    .held_sync_holdoff   (smp_held_sync_holdoff),
    .held_window_length  (smp_held_window_length),
    .held_osc_step       (smp_held_osc_step),
    .held_spiral_next    (smp_held_spiral_next),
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

  ssw_snapshot #(
    .WIDTH (64)
  ) u_smp_snapshot (
    .clk       (clk_smp),
    .rst_n     (smp_rst_n),
    .scan_en   (scan_en),
    .status    (smp_status),
    .snap_req  (smp_snap_req),
    .snap_ack  (smp_snap_ack),
    .snap_data (smp_snap_data)
  );

  // Burst buffer
  ssw_burst_fifo u_burst (
    .clk_smp           (clk_smp),
    .smp_rst_n         (smp_rst_n),
    .write_en          (fifo_write),
    .write_i           (fifo_data_i),
    .write_q           (fifo_data_q),
    .free_words        (fifo_free),
    .reader_ready      (reader_ready),
    .clk_core          (core_gclk),
    .core_rst_n        (core_rst_n),
    .core_tick         (core_tick),
    .core_next_tick    (core_next_tick),
    .tables_clear_done (tables_clear_done),
    .word_valid        (word_valid),
    .word_i            (word_i),
    .word_q            (word_q),
    .writer_ready      (writer_ready),
    .core_ready        (core_ready)
  );

  // Core domain
  // Take the low 28 bits of each half, which hold the sign-extended
  // 25-bit accumulators whole.
  ssw_cordic u_cordic (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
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
    .clk                 (core_gclk),
    .root_clk            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_i              (word_i),
    .word_q              (word_q[7:0]),
    .writer_ready        (writer_ready),
    .core_ready          (core_ready),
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
    .cfg_take_allowed    (core_take_allowed),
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

  ssw_tables u_tables (
    .clk           (core_gclk),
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

  ssw_loop_filter u_loop (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .timing_valid  (timing_valid),
    .timing        (timing),
    .cfg_loop      (cfg_loop),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .cfg_freq_base (cfg_freq_base),
    .freq_valid_q  (freq_valid_q),
    .freq_word     (freq_word)
  );

  ssw_core_config u_core_config (
    .clk              (core_gclk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .apply_req        (core_cfg_req),
    .apply_ack        (core_cfg_ack),
    .apply_seen       (core_cfg_seen),
    .held_learn       (core_held_learn),
    .held_loop        (core_held_loop),
    .held_kp          (core_held_kp),
    .held_ki          (core_held_ki),
    .held_freq_base   (core_held_freq_base),
    .cfg_take_allowed (core_take_allowed),
    .cfg_taken        (unused_core_taken),
    .cfg_learn        (cfg_learn),
    .cfg_loop         (cfg_loop),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_freq_base    (cfg_freq_base)
  );

  ssw_snapshot #(
    .WIDTH (64)
  ) u_core_snapshot (
    .clk       (core_gclk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .status    (core_status),
    .snap_req  (core_snap_req),
    .snap_ack  (core_snap_ack),
    .snap_data (core_snap_data)
  );

  // Qualify the record strobes with the gate of the last edge, so that a
  // receiver on the ungated clock sees each strobe once
  assign rec_valid = rec_valid_q & core_tick;
  assign freq_valid = freq_valid_q & core_tick;

  // Ring domain
  ssw_ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_address    (ring_req_address),
    .req_wdata      (ring_req_wdata),
    .resp_status    (ring_resp_status),
    .resp_rdata     (ring_resp_rdata)
  );

  ssw_regs #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_regs (
    .clk                    (clk_ring),
    .rst_n                  (ring_rst_n),
    .scan_en                (scan_en),
    .req_valid              (ring_req_valid),
    .req_write              (ring_req_write),
    .req_address            (ring_req_address),
    .req_wdata              (ring_req_wdata),
    .resp_status            (ring_resp_status),
    .resp_rdata             (ring_resp_rdata),
    .smp_cfg_req            (smp_cfg_req),
    .smp_cfg_enable         (smp_held_enable),
    .smp_cfg_sync_pattern   (smp_held_sync_pattern),
    .smp_cfg_sync_threshold (smp_held_sync_threshold),
    .smp_cfg_sync_holdoff   (smp_held_sync_holdoff),
    .smp_cfg_window_length  (smp_held_window_length),
    .smp_cfg_osc_step       (smp_held_osc_step),
    .smp_cfg_spiral_next    (smp_held_spiral_next),
    .smp_cfg_ack            (smp_cfg_ack),
    .smp_cfg_seen           (smp_cfg_seen),
    .core_cfg_req           (core_cfg_req),
    .core_cfg_learn         (core_held_learn),
    .core_cfg_loop          (core_held_loop),
    .core_cfg_kp            (core_held_kp),
    .core_cfg_ki            (core_held_ki),
    .core_cfg_freq_base     (core_held_freq_base),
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

  // Scan chains are stitched after placement
  logic [7:0] unused_scan_in;
  logic [3:0] unused_word_q;

  assign unused_word_q = word_q[31:28];

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
