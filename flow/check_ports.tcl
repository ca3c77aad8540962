# Port buffer check

# Stops the flow where a port meets logic with no buffer between: an input
# port must drive exactly one buffer or inverter, and an output port must be
# driven by one and meet nothing else. Antenna diodes do not count. Once the
# clocks are propagated, a clock port needs a buffer among its loads, or a
# single load. Run alone, it loads a stage as the timing reports do.
if {[[ord::get_db] getChip] eq "NULL"} {
    source [file join $::env(FLOW_CONFIG_DIR) load_timing.tcl]
}
set block [ord::get_db_block]
set tree_built [expr {[llength [all_clocks]] > 0}]
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        set tree_built 0
    }
}

proc check_ports_kind {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    }
    set cell [[sta::db_to_sta_inst $inst] liberty_cell]
    if {$cell eq "NULL"} {
        error "Ports: no Liberty view of [$master getName]"
    }
    return [expr {[$cell is_buffer] || [$cell is_inverter] ? "buffer" : "logic"}]
}

set faults {}
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set clock [sta::is_clock [sta::get_port_pin [get_ports $name]]]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        set kind [check_ports_kind [$iterm getInst]]
        if {$kind eq "diode"} continue
        if {[$iterm isOutputSignal]} {
            set driver "$kind [[$iterm getInst] getName]"
        } else {
            lappend loads "$kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 1} {
        lappend faults "$name shares its net with another port"
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0} continue
        incr inputs
        set logic [lmap load $loads {expr {[lindex $load 0] eq "buffer" ? [continue] : [lindex $load 1]}}]
        if {$clock} {
            if {$tree_built && [llength $loads] > 1 && [llength $logic] == [llength $loads]} {
                lappend faults "clock input $name drives no buffer: [join $logic {, }]"
            }
        } elseif {[llength $logic] > 0} {
            lappend faults "input $name drives logic: [join $logic {, }]"
        } elseif {[llength $loads] > 1} {
            lappend faults "input $name drives [llength $loads] buffers, not one"
        }
    } else {
        incr outputs
        if {$driver eq ""} {
            lappend faults "output $name has no driver"
        } elseif {[lindex $driver 0] ne "buffer"} {
            lappend faults "output $name is driven by [lindex $driver 1], not by a buffer"
        }
        if {[llength $loads] > 0} {
            lappend faults "output $name shares its net with [join [lmap load $loads {lindex $load 1}] {, }]"
        }
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "Ports: FAIL $fault"
    }
    error "Ports: [llength $faults] faults at the ports"
}
puts "Ports: PASS, $inputs inputs and $outputs outputs buffered[expr {$tree_built ? "" : ", clock ports left to the tree"}]"
