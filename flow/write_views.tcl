# Hand-off views at one corner, in one mode

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set parts $::env(VIEWS_PARTS)

# Extract the routed wires at the corner's capacitance and time with them
source [file join $::env(FLOW_CONFIG_DIR) corner_rc.tcl]
if {"spef" in $parts} {
    write_corner_spef $corner $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
} else {
    read_corner_parasitics $corner
}

# Read the constraints without the driving cells of the inputs, which would be
# counted into every arc of the timing model
set ::clock_tree_built 1
read_sdc $views/constraints/$::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "Views: $mode $corner setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

if {"lib" in $parts} {
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
if {"sdc" in $parts} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
}
if {"lef" in $parts} {
    write_abstract_lef $views/$design.lef
}

# Write the netlist with the antenna diodes, which the SPEF and the GDS hold,
# and without the fill cells, which have no signal pin
if {"netlist" in $parts} {
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
            if {![llength $signals] && ![$master isBlock]} {
                lappend fill [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fill $views/$design.v
    puts "Views: netlist without [llength $fill] fill masters: [lsort $fill]"
}
