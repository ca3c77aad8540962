# Placed timing in one mode at one corner

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Show what the constraints leave unconstrained
check_setup -verbose

# Summarize setup and hold
puts "corner $::env(CORNER)"
puts "setup_wns [format %.3f [sta::worst_slack -max]]"
puts "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts "hold_wns [format %.3f [sta::worst_slack -min]]"
puts "hold_tns [format %.3f [sta::total_negative_slack -min]]"

# List the worst setup endpoints and the worst paths in full
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 10 -format end
