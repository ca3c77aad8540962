# Metal-only change on the spare cells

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
set touched [dict create]
set used_spares [dict create]
set wired_spares {}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "ECO: no net $name"
}

# Return the register that drives a named net
proc register_of {net_name} {
    set driver [[find_net $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO: nothing drives $net_name"
    }
    return [$driver getInst]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin [$inst getName]/$pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO: nothing drives [$net getName]"
    }
    return [$driver getInst]
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: [$inst getName] is $master, not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Take the unused spare of a kind (inv, nand2, nor2, a21oi, o21ai, mux2,
# xor2) nearest a point
proc take_spare {kind point purpose} {
    global used_spares wired_spares
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign $point x y
    set best "NULL"
    set best_distance inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" $name]} continue
        if {[dict exists $used_spares $name]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO: no spare $kind left"
    }
    dict set used_spares [$best getName] $purpose
    lappend wired_spares $best
    puts [format "ECO: spare %s (%s) for %s, %.1f um from the logic it joins" [$best getName] \
        [[$best getMaster] getName] $purpose [expr {$best_distance / double($dbu)}]]
    return $best
}

# Move one pin to a net, and mark both nets to be routed again
proc connect_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: no pin [$inst getName]/$pin"
    }
    # Spares and the reset trees are kept from repairs: release them only for the edit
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
    dict set touched [$net getName] 1
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# Loads of a net, each as {inst pin}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# Route globally as the layout stands, so that only the changed nets are
# routed again. No cell is placed, moved or removed: fill stays.
source [file join $::env(FLOW_CONFIG_DIR) fastroute.tcl]
global_route -start_incremental

# Burst buffer read issue (F-1). The read enable register takes the issue
# from an inverter of its complement. The issue now also needs the
# synchronized gate enable of the clk_core root, which sits beside the root
# gate far from the buffer, so three spare inverters carry it across.
set read_enable [register_of u_burst.read_en]
set issue [pin_net $read_enable D]
set issue_inverter [driver_of $issue]
expect_master $issue_inverter sg13g2_inv_*
set issue_n [pin_net $issue_inverter A]
set enable_register [register_of u_clocks.u_enable_sync.stage\[1\]]
set enable [pin_net $enable_register Q]
set issue_loads [loads_of $issue]
set issue_n_loads {}
foreach load [loads_of $issue_n] {
    if {[lindex $load 0] ne $issue_inverter} {
        lappend issue_n_loads $load
    }
}
puts "ECO: read issue [$issue getName] with [llength $issue_loads] loads, complement [$issue_n getName] with\
    [llength $issue_n_loads] more, gate enable [$enable getName]"

lassign [centre $enable_register] enable_x enable_y
lassign [centre $issue_inverter] issue_x issue_y
set middle [list [expr {($enable_x + $issue_x) / 2}] [expr {($enable_y + $issue_y) / 2}]]
set first [take_spare inv [centre $enable_register] "gate enable, first repeater"]
set second [take_spare inv $middle "gate enable, second repeater"]
set third [take_spare inv [centre $issue_inverter] "gate enable, third repeater"]
set gate [take_spare nor2 [centre $issue_inverter] "read issue and gate enable"]
set enable_1 [new_net eco21_core_next_tick_n1]
set enable_2 [new_net eco21_core_next_tick]
set enable_3 [new_net eco21_core_next_tick_n]
set issue_new [new_net eco21_read_issue]
connect_pin $first A $enable
connect_pin $first Y $enable_1
connect_pin $second A $enable_1
connect_pin $second Y $enable_2
connect_pin $third A $enable_2
connect_pin $third Y $enable_3
connect_pin $gate A $issue_n
connect_pin $gate B $enable_3
connect_pin $gate Y $issue_new
foreach load $issue_loads {
    connect_pin [lindex $load 0] [lindex $load 1] $issue_new
}

# The old inverter now gives the complement of the new issue
connect_pin $issue_inverter A $issue_new
puts "ECO: rewired [$issue_inverter getName] ([[$issue_inverter getMaster] getName]), now the complement of the new issue"
foreach load $issue_n_loads {
    connect_pin [lindex $load 0] [lindex $load 1] $issue
}

# Table result discard (F-5). A table frame other than the held one, while
# the handshake closes, takes the access state from HELD to IDLE. Both state
# bits take their next value from an o21ai whose A2 input holds them at 0
# when it is 1, so the drop term is ORed into that shared input. The and4
# that starts an access already holds every term of the drop but the open
# handshake, which the nor3 beside it takes from tbl_req and the
# synchronized acknowledge.
set held_register [register_of u_regs.access_state\[1\]]
set wait_register [register_of u_regs.access_state\[0\]]
set held [pin_net $held_register Q]
set held_next [driver_of [pin_net $held_register D]]
set wait_next [driver_of [pin_net $wait_register D]]
expect_master $held_next sg13g2_o21ai_*
expect_master $wait_next sg13g2_o21ai_*
set hold_low [pin_net $held_next A2]
if {[pin_net $wait_next A2] ne $hold_low} {
    error "ECO: the two state bits do not share their A2 input"
}
set request [pin_net [register_of u_regs.tbl_req] Q]
set acknowledge [pin_net [register_of u_regs.u_tbl_ack_sync.stage\[1\]] Q]
set closed ""
foreach load [loads_of $request] {
    set inst [lindex $load 0]
    if {![string match sg13g2_nor3_* [[$inst getMaster] getName]]} continue
    set inputs [list [[pin_net $inst A] getName] [[pin_net $inst B] getName] [[pin_net $inst C] getName]]
    if {[lsearch -exact $inputs [$acknowledge getName]] >= 0} {
        set closed $inst
    }
}
if {$closed eq ""} {
    error "ECO: no nor3 of tbl_req and the acknowledge"
}
set frame_term ""
foreach pin {A B C} {
    set net [pin_net $closed $pin]
    if {$net ne $request && $net ne $acknowledge} {
        set frame_term $net
    }
}
set start_loads [loads_of [pin_net $closed Y]]
if {[llength $start_loads] != 1} {
    error "ECO: the nor3 [$closed getName] has [llength $start_loads] loads, not one"
}
set start [lindex $start_loads 0 0]
expect_master $start sg13g2_and4_*
if {[lindex $start_loads 0 1] ne "C"} {
    error "ECO: the nor3 [$closed getName] drives [$start getName]/[lindex $start_loads 0 1], not C"
}
set table_a [pin_net $start A]
set table_b [pin_net $start B]
set table_d [pin_net $start D]
puts "ECO: access start [$start getName] from [$table_a getName], [$table_b getName], [$table_d getName],\
    frame [$frame_term getName]; state bits [$wait_next getName] and [$held_next getName], A2 [$hold_low getName]"

set point [mean_point [list $start $closed $held_next $wait_next]]
set both [take_spare nand2 $point "frame terms A and B, complement"]
set frame [take_spare nor2 $point "table frame other than the held one"]
set other [take_spare nand2 $point "table frame other than the held one, complement"]
set open [take_spare nor2 $point "handshake closed"]
set drop [take_spare nor2 $point "result dropped"]
set held_drop [take_spare nand2 $point "HELD and result dropped, complement"]
set hold_inverter [take_spare inv $point "state hold term, complement"]
set hold_new [take_spare nand2 $point "state hold term or HELD dropped"]
set both_net [new_net eco21_table_frame_ab_n]
set frame_net [new_net eco21_table_other_frame]
set other_net [new_net eco21_table_other_frame_n]
set closed_net [new_net eco21_table_handshake_closed]
set drop_net [new_net eco21_table_result_dropped]
set held_drop_net [new_net eco21_table_held_dropped_n]
set hold_low_n [new_net eco21_table_hold_low_n]
set hold_low_new [new_net eco21_table_hold_low]
connect_pin $both A $table_a
connect_pin $both B $table_b
connect_pin $both Y $both_net
connect_pin $frame A $both_net
connect_pin $frame B $frame_term
connect_pin $frame Y $frame_net
connect_pin $other A $frame_net
connect_pin $other B $table_d
connect_pin $other Y $other_net
connect_pin $open A $request
connect_pin $open B $acknowledge
connect_pin $open Y $closed_net
connect_pin $drop A $other_net
connect_pin $drop B $closed_net
connect_pin $drop Y $drop_net
connect_pin $held_drop A $held
connect_pin $held_drop B $drop_net
connect_pin $held_drop Y $held_drop_net
connect_pin $hold_inverter A $hold_low
connect_pin $hold_inverter Y $hold_low_n
connect_pin $hold_new A $hold_low_n
connect_pin $hold_new B $held_drop_net
connect_pin $hold_new Y $hold_low_new
connect_pin $held_next A2 $hold_low_new
connect_pin $wait_next A2 $hold_low_new
foreach inst [list $held_next $wait_next] {
    puts "ECO: rewired [$inst getName] ([[$inst getMaster] getName]), next access state bit with the drop"
}

# Drop the wires of every changed net
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: [llength $wired_spares] spare cells wired, $rerouted nets to route again"
foreach name [lsort [dict keys $touched]] {
    puts "ECO: net $name"
}
global_connect

# Route the changed nets. Antennas are mended with metal bridges only.
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
set passes 0
while {[check_antennas] && $passes < 3} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
    incr passes
}
check_placement

# Time the change on extracted wires, with the cut resistances of sign-off
source [file join $::env(FLOW_CONFIG_DIR) corner_rc.tcl]
foreach corner {slow fast} {
    set spef [file join $::env(ECO_REPORTS) "eco_$corner.spef"]
    write_corner_spef $corner $spef
    read_spef -corner $corner $spef
}
puts [format "ECO: after the change, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
set changed_cells {}
foreach inst $wired_spares {
    lappend changed_cells [get_cells [$inst getName]]
}
lappend changed_cells [get_cells [string map {[ \\[ ] \\]} [$issue_inverter getName]]]
lappend changed_cells [get_cells [string map {[ \\[ ] \\]} [$held_next getName]]]
lappend changed_cells [get_cells [string map {[ \\[ ] \\]} [$wait_next getName]]]
report_checks -path_delay max -through $changed_cells -group_path_count 3 -digits 3
report_checks -path_delay min -through $changed_cells -group_path_count 3 -digits 3

write_db $::env(ECO_ODB)
