# Power split of a final netlist

proc fail {message} {
    puts stderr "power split: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {POWER_LIBS POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_PERIOD POWER_SDC POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(POWER_LIBS) [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_SDC)]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
set period $::env(POWER_PERIOD)
if {![string is double -strict $period] || $period <= 0} {
    fail "POWER_PERIOD is not a period in ns: $period"
}
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "gallego_ssw_tb/dut/netlist"}]
set out $::env(POWER_OUT)
file mkdir $out

# Read the typical corner and the layout
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design gallego_ssw
read_spef $::env(POWER_SPEF)
puts "power split: netlist $::env(POWER_NETLIST)"
puts "power split: parasitics $::env(POWER_SPEF)"

# Constrain the functional mode at the requested period
set fast_period $period
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_smp clk_core clk_ring} {
    puts "power split: clock $clock [get_property [get_clocks $clock] period] ns"
}

# Write the class of every instance. Drivers of clock nets (tree buffers and
# clock gates) are the clock network.
foreach register [all_registers -cells] {
    set is_register([get_full_name $register]) 1
}
set classes [open $out/classes.tsv w]
puts $classes "instance\tcell\tclass"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set class logic
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set class macro
    } else {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set class clock
                break
            }
        }
        if {$class eq "logic" && [info exists is_register([get_full_name $inst])]} {
            set class register
        }
    }
    puts $classes "[get_full_name $inst]\t$cell\t$class"
}
close $classes

# Drop the clocks before the power is computed. OpenSTA gives every register
# clock pin its clock's full rate, also behind a clock gate that is closed, so
# the clock pins take their nets' simulated toggles instead.
delete_clock -all

# Read the net toggles of the scope from the SAIF. The simulator writes the
# nets of the flat netlist, not the pins of its cells, and read_saif looks up
# pins only, so each net's toggles are set on the pin or port that drives it.
set saif [open $::env(POWER_ACTIVITY) r]
set path {}
set in_nets 0
set unit_ps ""
set duration ""
set toggles {}
set number 0
while {[gets $saif line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> value unit]} {
        set unit_ps [expr {$value * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1.0e6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {$in_nets} {
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
            fail "$::env(POWER_ACTIVITY):$number: cannot parse: $line"
        }
        if {[join $path /] eq $scope} {
            set name [string map {\\ {}} $name]
            lappend toggles $name $t1 $tc
            if {$name eq "clk_core"} {
                set clock_toggles(clk_core) [list $t1 $tc]
            }
        }
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
        fail "$::env(POWER_ACTIVITY):$number: cannot parse: $line"
    }
}
close $saif
if {$unit_ps eq "" || $duration eq "" || $duration == 0} {
    fail "$::env(POWER_ACTIVITY): no TIMESCALE or DURATION"
}
if {[llength $toggles] == 0} {
    fail "$::env(POWER_ACTIVITY): no nets in scope $scope"
}
set duration_ns [expr {$duration * $unit_ps / 1000.0}]

# Check the activity against the period. A clock with even duty runs for twice
# its high time, and makes two toggles a period.
if {![info exists clock_toggles(clk_core)]} {
    fail "$::env(POWER_ACTIVITY): no clk_core net in scope $scope"
}
lassign $clock_toggles(clk_core) high count
if {$count == 0} {
    fail "$::env(POWER_ACTIVITY): clk_core never toggles"
}
set running_ns [expr {2.0 * $high * $unit_ps / 1000.0}]
set activity_period [expr {2.0 * $running_ns / $count}]
puts "power split: clk_core runs [format %.3f $running_ns] ns of [format %.3f $duration_ns] ns ([format %.2f [expr {100.0 * $running_ns / $duration_ns}]]%), period [format %.4f $activity_period] ns"
if {abs($activity_period - $period) > 0.002 * $period} {
    fail "the activity's clk_core period is [format %.4f $activity_period] ns, not POWER_PERIOD $period ns"
}
set window [open $out/window.tsv w]
puts $window "duration_ns\t$duration_ns"
puts $window "running_ns\t$running_ns"
puts $window "period_ns\t$period"
close $window

# Set each net's density and duty on its pins. OpenSTA keeps no activity on a
# macro's outputs, so the loads of every net carry it too.
set_cmd_units -time ns
set annotated 0
set missing [open $out/missing_nets.txt w]
set missing_count 0
set missing_toggles 0
set all_toggles 0
foreach {name high count} $toggles {
    set all_toggles [expr {$all_toggles + $count}]
    set simulated($name) 1
    set density [expr {$count / $duration_ns}]
    set duty [expr {double($high) / $duration}]
    set net [get_nets -quiet $name]
    set pins {}
    if {[llength $net] == 1} {
        set pins [get_pins -quiet -of_objects $net]
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    if {[llength $pins] > 0 || [llength $port] == 1} {
        incr annotated
    } else {
        puts $missing "$name\t$count"
        incr missing_count
        set missing_toggles [expr {$missing_toggles + $count}]
    }
}
close $missing
report_activity_annotation > $out/annotation.rpt
puts "power split: activity $::env(POWER_ACTIVITY), scope $scope, [format %.3f $duration_ns] ns"
puts "power split: [expr {[llength $toggles] / 3}] nets read, $annotated found, $missing_count not in the netlist ($missing_toggles of $all_toggles toggles)"

# Stop when nets that toggle are not found: the split would be low without a
# sign of it
if {$missing_toggles > 0.001 * $all_toggles} {
    fail "over 0.1% of the toggles are on nets not in the netlist, see $out/missing_nets.txt"
}

# Count the driven nets that the simulation left out. Tie cells and nets held
# by case analysis are constant and need no activity.
set driven 0
set unsimulated_count 0
set unsimulated [open $out/unsimulated_nets.txt w]
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} continue
    if {[lindex [get_property [lindex $drivers 0] activity] 2] eq "constant"} continue
    incr driven
    if {![info exists simulated([get_full_name $net])]} {
        puts $unsimulated [get_full_name $net]
        incr unsimulated_count
    }
}
close $unsimulated
puts "power split: $unsimulated_count of $driven driven nets that are not constant have no simulated activity"
if {$unsimulated_count > 0.01 * $driven} {
    fail "over 1% of the driven nets have no simulated activity, see $out/unsimulated_nets.txt"
}

# Write the design's total and every instance
report_power -digits 9 > $out/groups.rpt
report_power -instances [get_cells *] -digits 9 > $out/instances.rpt

puts "power split: reports in $out"
