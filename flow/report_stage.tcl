# Stage timing in one mode at one corner

source $::env(FLOW_CONFIG_DIR)/load_timing.tcl

check_setup -verbose

# Summarize setup and hold
puts "corner $::env(CORNER)"
puts "setup_wns [format %.3f [sta::worst_slack -max]]"
puts "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts "hold_wns [format %.3f [sta::worst_slack -min]]"
puts "hold_tns [format %.3f [sta::total_negative_slack -min]]"

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
