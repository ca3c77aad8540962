# Port buffers

# Every input port drives exactly one buffer and every output port is driven
# by one, set dont_touch so that no later repair removes or resizes it. A
# port that already has such a buffer keeps it. Clock ports are left to the
# tree, and antenna diodes on a port net do not count.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc port_cell_is_buffer {inst} {
    set cell [[sta::db_to_sta_inst $inst] liberty_cell]
    if {$cell eq "NULL"} {
        return 0
    }
    return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc port_net_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
    }
}

# Pin centre, pulled 2 um into the core
proc port_place {bterm core dbu} {
    set box [$bterm getBBox]
    set inset [expr {2 * $dbu}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set port_added {}
set port_kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [get_ports $name]
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    set loads [port_net_loads $net]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [port_cell_is_buffer [[lindex $loads 0] getInst]]} {
            set_dont_touch [sta::db_to_sta_inst [[lindex $loads 0] getInst]]
            incr port_kept
            continue
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::db_to_sta_net $net] \
            -location [port_place $bterm $core $dbu] -buffer_name port_input -net_name port_input]
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength $loads] == 0 && [llength [$net getBTerms]] == 1
            && [port_cell_is_buffer [$driver getInst]]} {
            set_dont_touch [sta::db_to_sta_inst [$driver getInst]]
            incr port_kept
            continue
        }
        if {$driver eq "NULL"} {
            error "Ports: $name has no driver"
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::get_port_pin $port] \
            -location [port_place $bterm $core $dbu] -buffer_name port_output -net_name port_output]
    }
    set_dont_touch $buffer
    lappend port_added $name
}
puts "Ports: [llength $port_added] buffers added ([join $port_added {, }]), $port_kept kept, all dont_touch"
