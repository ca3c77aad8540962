# Functional mode of gallego_ssw

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# Speed grade: 133 MHz unless a grade's own file has set these before it sources this one
if {![info exists fast_period]} { set fast_period 7.518 }
if {![info exists fast_setup_uncertainty]} { set fast_setup_uncertainty 0.226 }
if {![info exists crossing_bound]} { set crossing_bound 7.5 }
if {![info exists pointer_bound]} { set pointer_bound 3.7 }

# The layout's repair constraints take a margin off every bound
if {[info exists crossing_margin]} {
    set crossing_bound [expr {round(($crossing_bound - $crossing_margin) * 1000) / 1000.0}]
    set pointer_bound [expr {round(($pointer_bound - $crossing_margin) * 1000) / 1000.0}]
    unset crossing_margin
}

# Clocks
create_clock -name clk_smp -period $fast_period [get_ports clk_smp]
create_clock -name clk_core -period $fast_period [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup $fast_setup_uncertainty [get_clocks {clk_smp clk_core}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode: scan_en is 0 in functional operation, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
# Mode: test_mode is 0 in functional operation, so the resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir interface.sdc]

# clk_smp: sample bus, timed against the forwarded clock at the pin
set_input_delay -clock clk_smp -min 0.4 [get_ports {smp_data[*] smp_gate smp_valid}]
set_input_delay -clock clk_smp -max 3.4 [get_ports {smp_data[*] smp_gate smp_valid}]

# clk_smp: stop handshake
set_output_delay -clock clk_smp 0.0 [get_ports stop_ack]
# stop_ack is a level that the read channel waits for, with no receiver budget
# in the interface: bound the wire from its register to just under one sample period
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports stop_ack]

# clk_core: record port and frequency word, from the mean clock arrival
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_valid rec_data[*] freq_valid freq_word[*]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {rec_valid rec_data[*] freq_valid freq_word[*]}]

# clk_ring: register ring, from the mean clock arrival
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports, idle while scan_en is 0, against their chain's clock
set_input_delay -clock clk_smp 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay -clock clk_core 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_ring 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_smp 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay -clock clk_core 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_ring 0.0 [get_ports {scan_out[7]}]
# Scan inputs carry no data while scan_en is 0: bound only their wires to the chains' first flops
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan outputs carry no data while scan_en is 0: bound only their wires from the chains' last flops
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]

source [file join $constraints_dir crossings.sdc]

# Drop the grade, so that an SDC read later in the same session starts from 133 MHz again
unset fast_period fast_setup_uncertainty crossing_bound pointer_bound
