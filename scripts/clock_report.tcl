# Clock insertion delay and skew

source [file join $::env(FLOW_CONFIG_DIR) load_timing.tcl]

set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 2.7}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set max_macro_offset [expr {[info exists ::env(MAX_MACRO_OFFSET)] ? $::env(MAX_MACRO_OFFSET) : 0.3}]

# Collect the late rise arrival at every register and SRAM clock pin, by clock
puts "Clocks: $::env(CORNER) corner, $::env(PARASITICS) wires"
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "Clocks: no arrival at [get_full_name $pin]"
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list [get_full_name $pin] $kind $late $early]
    }
}

# Judge each domain: insertion delay, skew, and the SRAM clock pins against the mean
set failures 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $arrivals $clock]} {
        puts "Clocks: FAIL $clock reaches no register"
        incr failures
        continue
    }
    set sinks [dict get $arrivals $clock]
    set lates [lmap sink $sinks {lindex $sink 2}]
    set earlies [lmap sink $sinks {lindex $sink 3}]
    set registers [lmap sink $sinks {expr {[lindex $sink 1] eq "register" ? [lindex $sink 2] : [continue]}}]
    set insertion [tcl::mathfunc::max {*}$lates]
    set first [tcl::mathfunc::min {*}$lates]
    set skew [expr {$insertion - $first}]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "Clocks: %s %-8s sinks %5d (macros %d)  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  mean %.3f ns  early min %.3f ns" \
        $verdict $clock [llength $sinks] [expr {[llength $sinks] - [llength $registers]}] \
        $insertion $first $skew $mean [tcl::mathfunc::min {*}$earlies]]

    foreach sink [lsort -index 0 $sinks] {
        lassign $sink name kind late
        if {$kind ne "macro"} continue
        set offset [expr {$late - $mean}]
        set verdict [expr {abs($offset) <= $max_macro_offset ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "Clocks: %s   %-52s %.3f ns, %+.3f ns from the mean" $verdict $name $late $offset]
    }

    # Show the earliest and latest registers
    set ranked [lsort -real -index 2 $sinks]
    foreach sink [concat [lrange $ranked 0 1] [lrange $ranked end-1 end]] {
        puts [format "Clocks:     %-54s %.3f ns" [lindex $sink 0] [lindex $sink 2]]
    }
}
if {$unclocked > 0} {
    puts "Clocks: $unclocked register clock pins see no clock in this mode"
}

puts [format "Clocks: limits insertion %.2f ns, skew %.2f ns, SRAM pins within %.2f ns of the mean" \
    $max_insertion $max_skew $max_macro_offset]
if {$failures > 0} {
    puts "Clocks: $failures limits missed"
    exit 1
}
puts "Clocks: every domain within its limits"
