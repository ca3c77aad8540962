# Scan chain stitching by location

# Add the spare cells first, so that their flip-flops join the chains
source [file join $::env(FLOW_CONFIG_DIR) spare_cells.tcl]

# Place the SRAM capture registers at their pins before the chains follow them
source [file join $::env(FLOW_CONFIG_DIR) sram_capture.tcl]
sram_capture_place

set block [ord::get_db_block]

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc input_of {inst name} {
    return [$inst findITerm $name]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp_*" $master]} {
            set iterm [input_of $inst CLK]
        } elseif {[is_buffer $inst]} {
            set iterm [input_of $inst A]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops by clock domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    set root [clock_root [input_of $inst CLK]]
    if {$root eq ""} {
        error "Scan: no clock port found for [$inst getName]"
    }
    dict set domain_of $inst $root
    dict lappend flops $root $inst
}

# Mark synchronizer stages, which must not end a chain: a flop that takes its data
# straight from another domain, a port or a constant, and the flop right behind it
proc data_source {inst} {
    set net [[input_of $inst D] getNet]
    if {$net eq "NULL"} {
        return constant
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "sg13g2_tie*" [master_of $driver]]} {
        return constant
    }
    return [$driver getInst]
}

set first_stage {}
foreach inst [dict keys $domain_of] {
    set source [data_source $inst]
    if {$source in {constant port}} {
        dict set first_stage $inst 1
    } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
        dict set first_stage $inst 1
    }
}
set end_unsafe $first_stage
foreach inst [dict keys $domain_of] {
    set source [data_source $inst]
    if {$source ni {constant port} && [dict exists $first_stage $source]} {
        dict set end_unsafe $inst 1
    }
}

# Order a domain's flops in a serpentine over bands of 20 rows, from north to south
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Walk from a port into the logic past any port buffer
proc port_input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

# Hang a scan output on a net, past any port buffer, in place of its tie
proc drive_port {block name source} {
    set load [$block findBTerm $name]
    set net [$load getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set load [input_of [$driver getInst] A]
        set net [$load getNet]
    }
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match "sg13g2_tie*" [master_of $driver]]} {
            error "Scan: $name is driven by [[$driver getInst] getName], not by a tie"
        }
    }
    $load disconnect
    $load connect $source
}

foreach clock [dict keys $flops] {
    if {![string match "*$clock:*" $::env(SCAN_CHAINS)]} {
        error "Scan: no chain is planned for the flops on $clock"
    }
}

set band [expr {20 * 3.78 * [$block getDbUnitsPerMicron]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock indexes
    set indexes [split $indexes ,]
    if {![dict exists $flops $clock]} {
        error "Scan: no flops on $clock"
    }
    set ordered [serpentine [dict get $flops $clock] $band]
    set count [llength $ordered]
    set chains [llength $indexes]

    # Cut the order into chains that differ by one flop at most
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $count / $chains}]
        set end [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $ordered $start $end]

        # Move the last flop that may end a chain to the end
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $end_unsafe [lindex $members $last]]} break
        }
        if {$last < 0} {
            error "Scan: chain on $clock has no flop that may end it"
        }
        set tail [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $tail]]

        # Connect scan_in, the flops in order and scan_out
        set index [lindex $indexes $chain]
        set previous [port_input_net $block "scan_in\[$index\]"]
        foreach inst $members {
            set scan_data [input_of $inst SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[input_of $inst Q] getNet]
        }
        drive_port $block "scan_out\[$index\]" $previous

        puts $report [format "chain %d %s %d %s %s" $index $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        puts [format "Scan: chain %d on %s, %d flops" $index $clock [llength $members]]
    }
}
close $report

# Remove the ties that drive nothing now
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        break
    }
}

# Buffer the ports again: the chains now drive scan_out straight from flops
# and scan_in into them, and the repair of global placement removes input buffers
source [file join $::env(FLOW_CONFIG_DIR) port_buffers.tcl]
