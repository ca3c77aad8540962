# Repair constraints of gallego_ssw

# Repair every crossing against its bound less the 1.2 ns setup uncertainty
# of the 40 ns clocks in shift mode. The timer takes no uncertainty off a
# bound that ignores clock latency, so without this the repair leaves the
# table access fields within 1.2 ns of their bound in shift.
set crossing_margin 1.2
source $::env(FLOW_FUNC_SDC)

# Leave scan_en free, so that the hold repair in the functional mode also
# covers the scan paths that the shift mode times. Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Give the sample and ring inputs the shift mode's early arrival too. In shift
# they arrive at the clock edge itself, with no tree latency, which is the
# tighter hold check of the two modes.
set_input_delay -clock clk_smp -min 0.0 -add_delay [get_ports {smp_data[*] smp_gate smp_valid}]
set_input_delay -clock clk_ring -min 0.0 -add_delay [get_ports {ring_in_valid ring_in_data[*]}]

# Keep every data slew at the slow corner under 0.75 ns, against the
# library's 2.5 ns. A table access field's mux drove 107 fF of wire from a
# nand3_1 with a slew of 1.5 ns after routing, and such a stage grows by
# 0.2 ns or more with the slow corner's 12% of extra capacitance, which the
# repair's own extraction does not see.
set_max_transition 0.75 [current_design]
