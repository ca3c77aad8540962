include = "signoff/gallego_ssw_150.limits.toml"
name = "gallego_ssw_150"
design = "design_150.json"

[files]
synth = "build/grade_150/synth/gallego_ssw.v"
def = "build/grade_150/flow/final.def"
gds = "build/grade_150/flow/final.gds"

# No [frozen] table: release 4.0 is laid out in an outline fitted to its gated
# netlist, so the die, core and pin places differ from release 2.0's. The ports,
# their edges and their order are held to release 3.1's by make check-pins.

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_150.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["stop_req", "core_clk_en"]
to = ["u_frontend.u_stop_sync.stage", "u_clocks.u_enable_sync.stage"]
reason = "asynchronous inputs from the read channel and the chip clock controller, each taken by a two-flop synchronizer at its clock root"

[[crossing]]
scheme = "synchroniser"
from = ["u_burst.write_gray", "u_burst.read_gray", "u_burst.boundary", "u_burst.writer_flag", "u_burst.reader_flag"]
reason = "burst buffer pointers and ready flags: Gray write and read pointers, the boundary pointer taken only after two equal samples, and the ready flags whose first stage the sending domain's reset also clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.smp_cfg_req", "u_regs.core_cfg_req", "u_regs.smp_snap_req", "u_regs.core_snap_req", "u_regs.tbl_req", "u_smp_config.apply_ack", "u_core_config.apply_ack", "u_smp_snapshot.snap_ack", "u_core_snapshot.snap_ack", "u_postime.tbl_ack"]
reason = "request and acknowledge levels of the configuration, snapshot and table access handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_config.u_req_sync.stage[1]", "u_core_config.u_req_sync.stage[1]"]
to = ["u_regs.u_smp_cfg_seen_sync.stage", "u_regs.u_core_cfg_seen_sync.stage"]
reason = "request levels of the configuration handshakes as each fast domain sees them, returned to the ring through two-flop synchronizers that reset to 1, so that a set stays pending while a stopped or gated domain still holds its request"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_core_n", "rst_ring_n"]
to = ["u_clocks.u_smp_reset.stage", "u_clocks.u_core_reset.stage", "u_clocks.u_ring_reset.stage"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through the two-flop synchronizer at its own clock root"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_core_reset.stage[1]", "u_clocks.u_smp_reset.stage[1]"]
modes = ["func"]
reason = "a domain's synchronized reset clears the first stage of the other domain's ready-flag synchronizer, so that the flag drops even while the other clock is stopped; only the synchronizer output is used"

[[crossing]]
scheme = "qualified"
from = ["u_regs.smp_cfg_enable", "u_regs.smp_cfg_sync_pattern", "u_regs.smp_cfg_sync_threshold", "u_regs.smp_cfg_sync_holdoff", "u_regs.smp_cfg_window_length", "u_regs.smp_cfg_osc_step", "u_regs.smp_cfg_spiral_next"]
reason = "sample configuration set: transfer copies without reset, loaded only by an accepted APPLY while the set is not pending, held while its apply request is up and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_cfg_learn", "u_regs.core_cfg_loop", "u_regs.core_cfg_kp", "u_regs.core_cfg_ki", "u_regs.core_cfg_freq_base"]
reason = "core configuration set: transfer copies without reset, loaded only by an accepted APPLY while the set is not pending, held while its apply request is up and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_smp_snapshot.snap_data", "u_core_snapshot.snap_data"]
reason = "status snapshots, held while the acknowledge is up and copied by the ring once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tbl_write", "u_regs.tbl_table", "u_regs.tbl_index", "u_regs.tbl_wdata", "u_postime.tbl_rdata"]
reason = "table access fields, held by the ring while its request is up, and the result, held by the core while its acknowledge is up; each side samples them only after the synchronized level"

# The errata runs of F-2, F-3 and F-4, which the twelve-run list cannot hold.
# They count for coverage and mutants outside a release; a ring reset with an
# apply waiting, which only they make, catches mutants of the transfer copies.
[[extra_bench]]
top = "gallego_ssw_tb"
files = ["tb/errata_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=f2_sample_apply +grade=150", "+test=f2_core_gate +grade=150", "+test=r3_reload_smp +grade=150", "+test=r3_reload_core +grade=150", "+test=f3_freq_limit +grade=150", "+test=f4_half_turn +grade=150", "+test=f4_weak_window +grade=150"]

# The rule runs of the faults of releases 4.0 and 4.1, and the sweep of the
# take and the mark threshold run, which the twelve-run list cannot hold.
# They count for coverage and mutants outside a release,
# with their checks at the ports only, because the mutants' netlists keep no
# internal names. The runs at W = 12 need a top level of that size and stay
# with make rules.
[[extra_bench]]
top = "gallego_ssw_tb"
files = ["tb/rules_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=take_after_end +grade=150", "+test=admit_after_abort +grade=150", "+test=snapshot_reset +grade=150", "+test=snapshot_reset_random +grade=150", "+test=take_after_short_end +grade=150", "+test=take_after_short_end_random +grade=150", "+test=take_after_short_end_sweep +grade=150", "+test=mark_threshold +grade=150"]

[power]
# The workload's clocks stop at 163.44 us, after 24,515 clk_core cycles and its pass line;
# the bench then waits with every clock stopped for its 3 ms watchdog. The window
# ends with the clocks, so that power and IR drop are those of the running block
# and not an average over the idle tail.
to_ns = 163440

[decks]
extra_rules = false
