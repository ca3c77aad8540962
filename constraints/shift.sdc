# Scan shift mode of gallego_ssw

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# Speed grade: 133 MHz unless a grade's own file has set these before it sources this one.
# Every clock shifts at 40 ns in both grades, so only the bounds follow the grade.
if {![info exists crossing_bound]} { set crossing_bound 7.5 }
if {![info exists pointer_bound]} { set pointer_bound 3.7 }

# Clocks, all at the shift period
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode: scan_en is 1 in shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Mode: test_mode is 1 in shift, so the reset ports bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Mode: the resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_smp_n rst_core_n rst_ring_n}]

source [file join $constraints_dir interface.sdc]

# Scan chains, each timed against its own clock
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$smp_outside -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$smp_outside -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 20.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 20.0 [get_ports {scan_out[4] scan_out[5] scan_out[6]}]

set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]

# Functional ports carry no data in shift. They get no external delay against
# their clock, which only gives the timer a launch and capture clock.
set_input_delay -clock clk_smp 0.0 [get_ports {smp_data[*] smp_gate smp_valid}]
set_input_delay -clock clk_ring 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -clock clk_smp 0.0 [get_ports stop_ack]
set_output_delay -clock clk_core 0.0 [get_ports {rec_valid rec_data[*] freq_valid freq_word[*]}]
set_output_delay -clock clk_ring 0.0 [get_ports {ring_out_valid ring_out_data[*]}]
# Functional inputs carry no data in shift: bound only their wires
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {smp_data[*] smp_gate smp_valid ring_in_valid ring_in_data[*]}]
# Functional outputs carry no data in shift: bound only their wires
set_max_delay $crossing_bound -ignore_clock_latency \
    -to [get_ports {stop_ack rec_valid rec_data[*] freq_valid freq_word[*] ring_out_valid ring_out_data[*]}]

source [file join $constraints_dir crossings.sdc]

# Drop the grade, so that an SDC read later in the same session starts from 133 MHz again
unset crossing_bound pointer_bound
