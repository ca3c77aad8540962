# Scan shift mode of gallego_ssw, 150 MHz speed grade

# Crossings: the same bounds as the grade's functional mode, since its
# synchronizers and held sets are the same, and the clocks shift at 40 ns
set crossing_bound 6.6
set pointer_bound 3.3

source [file join [file dirname [info script]] shift.sdc]
