# Constraints as the timer holds them

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design gallego_ssw

# Read the wires before the constraints, whose port budgets count from the mean clock arrival
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "Constraints: wrote $::env(SDC_OUT) from $::env(FLOW_SDC)"

# Give the worst slack of each check, as a second view of the same constraints
foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts [format "Constraints: %s worst slack %.6f ns, total negative %.6f ns" $side [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}
