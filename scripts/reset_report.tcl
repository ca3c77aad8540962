# Reset release spread

source [file join $::env(FLOW_CONFIG_DIR) load_timing.tcl]

set max_spread [expr {[info exists ::env(MAX_SPREAD)] ? $::env(MAX_SPREAD) : 1.0}]
set block [ord::get_db_block]

# Follow a net through buffers, inverters, delay cells and the test bypass mux to the pins it ends at
proc reset_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate\w*|mux2)_} $master]} {
            if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "S"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reset_pins [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

puts "Resets: $::env(CORNER) corner, $::env(PARASITICS) wires"
set failures 0
foreach {domain clock} {smp clk_smp core clk_core ring clk_ring} {
    set source [$block findInst "u_clocks.u_${domain}_reset.stage\\\[1\\\]\$_DFF_PN0_"]
    if {$source eq "NULL"} {
        puts "Resets: FAIL no synchronizer output for $domain"
        incr failures
        continue
    }

    # Sort the pins at the end of the tree by the clock of their own register
    set own {}
    set other {}
    set logic 0
    foreach iterm [reset_pins [[$source findITerm Q] getNet]] {
        set pin [sta::db_to_sta_pin $iterm]
        set name [[$iterm getMTerm] getName]
        if {$name ni {RESET_B SET_B}} {
            incr logic
            continue
        }
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        set clocks [lmap seen [get_property $clock_pin clocks] {get_name $seen}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "Resets: no arrival at [get_full_name $pin]"
        }
        if {$clock in $clocks} {
            lappend own [list [get_full_name $pin] $arrival [get_property $pin arrival_min_rise]]
        } else {
            lappend other [list [get_full_name $pin] $arrival $clocks]
        }
    }
    if {[llength $own] == 0} {
        puts "Resets: FAIL the $domain reset reaches no register of $clock"
        incr failures
        continue
    }

    set lates [lmap item $own {lindex $item 1}]
    set latest [tcl::mathfunc::max {*}$lates]
    set earliest [tcl::mathfunc::min {*}$lates]
    set spread [expr {$latest - $earliest}]
    set verdict [expr {$spread <= $max_spread ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "Resets: %s %-4s on %-8s pins %5d  release %.3f to %.3f ns  spread %.3f ns  (other domains %d, logic inputs %d)" \
        $verdict $domain $clock [llength $own] $earliest $latest $spread [llength $other] $logic]
    set ranked [lsort -real -index 1 $own]
    foreach item [concat [lrange $ranked 0 1] [lrange $ranked end-1 end]] {
        puts [format "Resets:     %-60s %.3f ns" [lindex $item 0] [lindex $item 1]]
    }
    foreach item $other {
        puts [format "Resets:     other domain %-47s %.3f ns on %s" [lindex $item 0] [lindex $item 1] [lindex $item 2]]
    }
}

puts [format "Resets: limit on the release spread %.2f ns" $max_spread]
if {$failures > 0} {
    puts "Resets: $failures limits missed"
    exit 1
}
puts "Resets: every domain within its limit"
