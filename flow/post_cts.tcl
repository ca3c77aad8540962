# Reset trees and timing repair after the clock tree

source $::env(FLOW_CONFIG_DIR)/fanout_tree.tcl
set block [ord::get_db_block]

# Read the constraints again so that port delays count from the built tree
set ::clock_tree_built 1
source $::env(REPAIR_SDC)

# Buffer a clock port net that the tree builder left without a buffer. It can
# do so on a net of ten registers or fewer, and the clock then has no tree.
foreach port {clk_smp clk_core clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set loads [llength [$net getITerms]]
    if {$loads == 0 || $loads > 10} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            set driven 1
        }
    }
    if {$driven} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::db_to_sta_net $net] \
        -buffer_name ${port}_root_buf -net_name ${port}_root
    puts "Clock tree: $port had $loads loads and no buffer; one buffer added"
}

# Rebuild each synchronized reset as a balanced tree, behind its test bypass mux.
# Strong cells at every level keep the delay of a stage close to the same
# whatever its load, which leaves the release spread to the wires. Above the
# leaves the nets cross the domain, so they get the strongest buffer: with
# sg13g2_buf_8 there, the core reset's slews reached 0.7 ns and its release
# spread 1.24 ns at the slow corner.
foreach domain {smp core ring} {
    set source [$block findInst "u_clocks.u_${domain}_reset.stage\\\[1\\\]\$_DFF_PN0_"]
    set root ""
    foreach iterm [[[$source findITerm Q] getNet] getITerms] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set root [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$root eq ""} {
        error "Reset tree: no bypass mux behind u_clocks.u_${domain}_reset"
    }
    build_balanced_tree [$root getName] reset_${domain} 8 {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
}
global_connect
detailed_placement

# Bring each SRAM clock pin to the mean arrival of its domain's registers. The
# tree taps the SRAMs early, which costs hold at their inputs and setup on their
# read paths, so buffers are added in front of the pin until it is within one
# buffer delay of the mean.
estimate_parasitics -placement
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend sram_pins $pin
    }
}
foreach clock [all_clocks] {
    set registers [lmap pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        expr {$pin in $sram_pins ? [continue] : [get_property $pin arrival_max_rise]}}]
    dict set mean_arrival [get_name $clock] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
}
set added 0
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set mean [dict get $mean_arrival $clock]
    set start [get_property $pin arrival_max_rise]
    for {set step 0} {$step < 8} {incr step} {
        set arrival [get_property $pin arrival_max_rise]
        if {$mean - $arrival < 0.06} break
        set cell [expr {$mean - $arrival > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr added
    }
    puts [format "Clock tree: %s on %s from %.3f to %.3f ns, mean %.3f ns" $name $clock $start \
        [get_property $pin arrival_max_rise] $mean]
}
puts "Clock tree: $added delay cells in front of SRAM clock pins"
global_connect
detailed_placement

# Repair setup and hold at both corners, buffer any port left bare, then
# place the new cells
source $::env(FLOW_CONFIG_DIR)/sram_hold_branch.tcl
sram_branch_isolate
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
sram_branch_repair
# The setup repair may take a branch buffer out again and feed an SRAM input
# and other logic from one new buffer: give such pins a branch once more, for
# the hold repair at global route, which keeps the nets ahead of it as they are
sram_branch_isolate
source $::env(FLOW_CONFIG_DIR)/port_buffers.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_CONFIG_DIR)/check_ports.tcl
