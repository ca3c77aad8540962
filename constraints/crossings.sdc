# Asynchronous inputs and clock-domain crossings of gallego_ssw
#
# Every crossing ends in a synchronizer or in held data that a synchronized
# handshake qualifies. Its path is bounded from the launching register, without
# clock latency, and hold is left to the synchronizer and not checked.
#
# crossing_bound, just under one fast period (7.5 ns at 133 MHz, 6.6 ns at
# 150 MHz), lets a synchronizer's first stage see every bit within one period.
# pointer_bound holds the burst buffer's pointers and ready flags, whose bits
# must also arrive together: without clock latency they reach the first stage
# spread by their path difference and the skew of both trees, up to 0.6 ns
# each, so both grades bound them at half a fast period (3.7 ns at 133 MHz,
# 3.3 ns at 150 MHz).

# Asynchronous inputs get no external delay against the clock of their
# synchronizer. That only gives the timer a launch clock; their bound is the
# maximum delay below.
set_input_delay -clock clk_smp 0.0 [get_ports {stop_req rst_smp_n}]
set_input_delay -clock clk_core 0.0 [get_ports {core_clk_en rst_core_n}]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

# stop_req changes at any time: bound its wire to the first synchronizer stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports stop_req] \
    -to [get_pins {u_frontend.u_stop_sync.stage[0]*/D}]
# stop_req: no hold relation to clk_smp
set_false_path -hold -from [get_ports stop_req] -to [get_pins {u_frontend.u_stop_sync.stage[0]*/D}]

# core_clk_en changes at any time: bound its wire to the first synchronizer stage on the ungated root
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_clk_en] \
    -to [get_pins {u_clocks.u_enable_sync.stage[0]*/D}]
# core_clk_en: no hold relation to clk_core
set_false_path -hold -from [get_ports core_clk_en] -to [get_pins {u_clocks.u_enable_sync.stage[0]*/D}]

# Reset ports into their synchronizers. Synthesis reads these ports as timed inputs of
# their clocks instead, and times test_mode with clk_core, because it keeps the enable
# multiplexer of every register whose clear an exception or an untimed input reaches,
# and each domain's clear passes the test-mode bypass. Layout and sign-off keep the bounds.
if {[info exists synthesis_gating_view]} {
    set_input_delay -clock clk_core 0.0 [get_ports test_mode]
} else {
    # rst_smp_n asserts at any time and is released by its synchronizer: bound the wire to both stages
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_smp_n] \
        -to [get_pins {u_clocks.u_smp_reset.stage[*]*/RESET_B}]
    # rst_smp_n: no removal relation to clk_smp
    set_false_path -hold -from [get_ports rst_smp_n] -to [get_pins {u_clocks.u_smp_reset.stage[*]*/RESET_B}]

    # rst_core_n asserts at any time and is released by its synchronizer: bound the wire to both stages
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n] \
        -to [get_pins {u_clocks.u_core_reset.stage[*]*/RESET_B}]
    # rst_core_n: no removal relation to clk_core
    set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_clocks.u_core_reset.stage[*]*/RESET_B}]

    # rst_ring_n asserts at any time and is released by its synchronizer: bound the wire to both stages
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ring_n] \
        -to [get_pins {u_clocks.u_ring_reset.stage[*]*/RESET_B}]
    # rst_ring_n: no removal relation to clk_ring
    set_false_path -hold -from [get_ports rst_ring_n] -to [get_pins {u_clocks.u_ring_reset.stage[*]*/RESET_B}]
}

# Burst buffer, sample to core

# Gray write pointer: one bit changes per word, bounded into its two-flop synchronizer.
# Its bits keep the pointer bound, so that they reach the first stage together.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_cells {u_burst.write_gray[*]*}] \
    -to [get_pins {u_burst.u_write_sync.stage[0]*/D}]
# Gray write pointer: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_burst.write_gray[*]*}] -to [get_pins {u_burst.u_write_sync.stage[0]*/D}]

# Boundary pointer: taken after two equal samples, so all bits must arrive within one core period.
# It changes by up to W + 1 words at once, so it keeps the pointer bound like the Gray pointers.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_cells {u_burst.boundary[*]*}] \
    -to [get_pins {u_burst.u_boundary_sync.stage[0]*/D}]
# Boundary pointer: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_burst.boundary[*]*}] -to [get_pins {u_burst.u_boundary_sync.stage[0]*/D}]

# Writer ready flag into its three-flop synchronizer. It keeps the pointer bound, because the
# flag and the pointer copies are ordered by one register on the core side.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_cells {u_burst.writer_flag*}] \
    -to [get_pins {u_burst.u_writer_flag_sync.first*/D}]
# Writer ready flag: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_burst.writer_flag*}] -to [get_pins {u_burst.u_writer_flag_sync.first*/D}]

# Sample reset clearing the core's flag synchronizer first stage, asynchronous to clk_core. It keeps the
# pointer bound, because the flag must fall before the pointer bits that the same reset moves are copied.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_clocks clk_smp] \
    -to [get_pins {u_burst.u_writer_flag_sync.first*/RESET_B}]
# Sample reset clear: only the first stage sees it, removal is the synchronizer's
set_false_path -hold -from [get_clocks clk_smp] \
    -to [get_pins {u_burst.u_writer_flag_sync.first*/RESET_B}]

# Burst buffer, core to sample

# Gray read pointer: one bit changes per word, bounded into its two-flop synchronizer.
# Its bits keep the pointer bound, so that they reach the first stage together.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_cells {u_burst.read_gray[*]*}] \
    -to [get_pins {u_burst.u_read_sync.stage[0]*/D}]
# Gray read pointer: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_burst.read_gray[*]*}] -to [get_pins {u_burst.u_read_sync.stage[0]*/D}]

# Reader ready flag into its three-flop synchronizer. It keeps the pointer bound, because the
# flag and the pointer copies are ordered by one register on the sample side.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_cells {u_burst.reader_flag*}] \
    -to [get_pins {u_burst.u_reader_flag_sync.first*/D}]
# Reader ready flag: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_burst.reader_flag*}] -to [get_pins {u_burst.u_reader_flag_sync.first*/D}]

# Core reset clearing the sample side's flag synchronizer first stage, asynchronous to clk_smp. It keeps the
# pointer bound, because the flag must fall before the pointer bits that the same reset moves are copied.
set_max_delay $pointer_bound -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_pins {u_burst.u_reader_flag_sync.first*/RESET_B}]
# Core reset clear: only the first stage sees it, removal is the synchronizer's
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_pins {u_burst.u_reader_flag_sync.first*/RESET_B}]

# Configuration sets, ring to the fast domains

# Sample set: the request is synchronized and the held set stays still while it is open
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.smp_cfg_*}] -to [get_clocks clk_smp]
# Sample set: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_regs.smp_cfg_*}] -to [get_clocks clk_smp]

# Core set: the request is synchronized and the held set stays still while it is open
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.core_cfg_*}] -to [get_clocks clk_core]
# Core set: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_regs.core_cfg_*}] -to [get_clocks clk_core]

# Sample set acknowledge into the ring synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_smp_config.apply_ack*}] \
    -to [get_pins {u_regs.u_smp_cfg_ack_sync.stage[0]*/D}]
# Sample set acknowledge: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_smp_config.apply_ack*}] -to [get_pins {u_regs.u_smp_cfg_ack_sync.stage[0]*/D}]

# Core set acknowledge into the ring synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_config.apply_ack*}] \
    -to [get_pins {u_regs.u_core_cfg_ack_sync.stage[0]*/D}]
# Core set acknowledge: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_core_config.apply_ack*}] -to [get_pins {u_regs.u_core_cfg_ack_sync.stage[0]*/D}]

# Sample set request level, from the output stage of the sample synchronizer back into the ring synchronizer.
# It keeps the crossing bound of the acknowledge, which it leads by one sample period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_smp_config.u_req_sync.stage[1]*}] \
    -to [get_pins {u_regs.u_smp_cfg_seen_sync.stage[0]*/D}]
# Sample set request level: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_smp_config.u_req_sync.stage[1]*}] -to [get_pins {u_regs.u_smp_cfg_seen_sync.stage[0]*/D}]

# Core set request level, from the output stage of the core synchronizer on the gated clock back into the ring
# synchronizer. It keeps the crossing bound of the acknowledge, which it leads by one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_config.u_req_sync.stage[1]*}] \
    -to [get_pins {u_regs.u_core_cfg_seen_sync.stage[0]*/D}]
# Core set request level: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_core_config.u_req_sync.stage[1]*}] -to [get_pins {u_regs.u_core_cfg_seen_sync.stage[0]*/D}]

# Status snapshots, fast domains to the ring

# Sample snapshot request into the sample synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.smp_snap_req*}] \
    -to [get_pins {u_smp_snapshot.u_req_sync.stage[0]*/D}]
# Sample snapshot request: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_regs.smp_snap_req*}] -to [get_pins {u_smp_snapshot.u_req_sync.stage[0]*/D}]

# Core snapshot request into the core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.core_snap_req*}] \
    -to [get_pins {u_core_snapshot.u_req_sync.stage[0]*/D}]
# Core snapshot request: hold is the synchronizer's
set_false_path -hold -from [get_cells {u_regs.core_snap_req*}] -to [get_pins {u_core_snapshot.u_req_sync.stage[0]*/D}]

# Sample snapshot and acknowledge: the data is held until the acknowledge has passed its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_smp_snapshot.snap_*}] -to [get_clocks clk_ring]
# Sample snapshot: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_smp_snapshot.snap_*}] -to [get_clocks clk_ring]

# Core snapshot and acknowledge: the data is held until the acknowledge has passed its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_snapshot.snap_*}] -to [get_clocks clk_ring]
# Core snapshot: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_core_snapshot.snap_*}] -to [get_clocks clk_ring]

# Table accesses between the ring and the core

# Table request registers: held by the ring while the synchronized request is open
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.tbl_*}] -to [get_clocks clk_core]
# Table request: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_regs.tbl_*}] -to [get_clocks clk_core]

# Table result and acknowledge: the result is held until the ring has seen the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_postime.tbl_ack* u_postime.tbl_rdata*}] \
    -to [get_clocks clk_ring]
# Table result: hold is covered by the handshake
set_false_path -hold -from [get_cells {u_postime.tbl_ack* u_postime.tbl_rdata*}] -to [get_clocks clk_ring]
