# Repair constraints of gallego_ssw

source [file join [file dirname [info script]] .. constraints func.sdc]

# Leave scan_en free, so that the hold repair in the functional mode also
# covers the scan paths that the shift mode times. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Give the sample and ring inputs the shift mode's early arrival too. In shift
# they arrive at the clock edge itself, with no tree latency, which is the
# tighter hold check of the two modes.
set_input_delay -clock clk_smp -min 0.0 -add_delay [get_ports {smp_data[*] smp_gate smp_valid}]
set_input_delay -clock clk_ring -min 0.0 -add_delay [get_ports {ring_in_valid ring_in_data[*]}]
