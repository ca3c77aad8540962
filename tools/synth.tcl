# Synthesis of gallego_ssw

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Keep scan flops, delay cells, latches and the plain clock gate out of the mapping.
# Scan flops come in by swap after the floorplan, and the kit's scan clock gate is the one to infer.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register under its RTL name and polarity. A probe may free the
# policy to list the registers that are constant or equal from reset on.
if {[info exists ::env(SYNTH_REGISTER_POLICY)] && $::env(SYNTH_REGISTER_POLICY) eq "free"} {
    set_register_policy free
} else {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

# Gate register enables of four bits or more with the scan clock gate. Six
# register clock pins and their wire keep the gate's output edge under the
# clock slew limit at the typical corner, so larger groups take several gates.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 6

# Read the design from the file list, one source a line
set list_file $::env(SYNTH_FILE_LIST)
set sources {}
set channel [open $list_file]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {![file exists $line]} {
        set line [file join [file dirname $list_file] $line]
    }
    lappend sources $line
}
close $channel
read_rtl -top $top $sources
foreach setting $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $setting
}
set_reset_inputs $::env(SYNTH_RESETS)

# Read the functional constraints in their synthesis view
set synthesis_gating_view 1
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and keep the stages for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
