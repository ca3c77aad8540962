# Functional mode of gallego_ssw, 150 MHz speed grade

# Grade: clk_smp and clk_core at 150 MHz with 3% setup uncertainty
set fast_period 6.666
set fast_setup_uncertainty 0.200

# Crossings: 6.6 ns is just under the 6.666 ns period, the ceiling of every bound.
# The burst buffer's pointers, ready flags and flag clears take half a period,
# because with the clock latency ignored their bits reach the first stage spread
# by the path difference and by the skew of both trees, up to 0.6 ns each.
set crossing_bound 6.6
set pointer_bound 3.3

source [file join [file dirname [info script]] func.sdc]
