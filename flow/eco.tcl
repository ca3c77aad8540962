# Functional change on the released layout

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(ECO_PATCH)
puts "ECO: [llength $eco_cells] cells to add, [llength $eco_moves] to move,\
    [llength $eco_connects] pins to connect, [llength $eco_removes] cells to sweep"

# Route globally as the layout stands, so that only the changed nets are routed again
source [file join $::env(FLOW_CONFIG_DIR) fastroute.tcl]
remove_fillers
global_route -start_incremental

# Add the new nets and cells at the places the patch gives
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend added $name
}

# Move the registers that change clock. The placer does not move a cell that
# was placed before, so each is taken out and put in again with its pins.
set touched [dict create]
foreach move $eco_moves {
    lassign $move name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name to move"
    }
    # Keep the database's own spelling of the name, brackets escaped
    set name [$inst getName]
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
            dict set touched [$net getName] 1
            set keep [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $keep
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        set keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $keep
    }
    lappend added $name
}

# Connect the pins, keeping every net whose pins change
foreach connect $eco_connects {
    lassign $connect name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin $name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO: no net $net_name for $name/$pin"
    }
    # The reset trees are kept from repairs: release a net only for the edit
    set inst_keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    $inst setDoNotTouch $inst_keep
    dict set touched $net_name 1
}

# Sweep the cells that drive nothing any more
foreach name $eco_removes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name to sweep"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
            set keep [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $keep
        }
    }
    odb::dbInst_destroy $inst
}

# Drop the wires of every changed net, and nets left with no pin
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_connect

# Legalize the new and moved cells with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        dict set statuses [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name [dict keys $statuses] {
    [$block findInst $name] setPlacementStatus [dict get $statuses $name]
}
foreach name $added {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "ECO: %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
check_placement -verbose

# Route the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
set passes 0
while {[check_antennas] && $passes < 3} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
    incr passes
}

# Time the change on extracted wires, with the cut resistances of sign-off,
# and repair only where a path misses
source [file join $::env(FLOW_CONFIG_DIR) corner_rc.tcl]
proc read_extracted_wires {} {
    foreach corner {slow fast} {
        set spef [file join $::env(ECO_REPORTS) "eco_$corner.spef"]
        write_corner_spef $corner $spef
        read_spef -corner $corner $spef
    }
}
read_extracted_wires
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO: after the change, setup %.3f ns, hold %.3f ns" $setup $hold]
set changed_cells {}
foreach name $added {
    set plain [string map {\\ ""} $name]
    lappend changed_cells {*}[get_cells -quiet [string map {[ \\[ ] \\]} $plain]]
}
puts "ECO: [llength $changed_cells] changed cells timed"
report_checks -path_delay max -through $changed_cells -group_path_count 3 -digits 3
report_checks -path_delay min -through $changed_cells -group_path_count 3 -digits 3
set before [llength [$block getInsts]]
if {$setup < 0 || $hold < 0} {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
    read_extracted_wires
    puts [format "ECO: after the repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "ECO: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ODB)
