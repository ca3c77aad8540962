rtl/ssw_sync.sv
rtl/ssw_flag_sync.sv
rtl/ssw_reset_sync.sv
rtl/ssw_clock_gate.sv
rtl/ssw_sram_2p_256x32.sv
rtl/ssw_sram_1p_256x64.sv
rtl/ssw_sram_1p_256x32.sv
rtl/ssw_clocks.sv
rtl/ssw_sine_rom.sv
rtl/ssw_prefix_sum.sv
rtl/ssw_corr_lane.sv
rtl/ssw_frontend.sv
rtl/ssw_correlator.sv
rtl/ssw_burst_fifo.sv
rtl/ssw_cordic.sv
rtl/ssw_csa_tree.sv
rtl/ssw_postime.sv
rtl/ssw_tables.sv
rtl/ssw_loop_filter.sv
rtl/ssw_ring_node.sv
rtl/ssw_regs.sv
rtl/ssw_smp_config.sv
rtl/ssw_core_config.sv
rtl/ssw_snapshot.sv
rtl/gallego_ssw.sv
