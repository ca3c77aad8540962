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

# Extract the routed wires and time with them
if {"spef" in $parts} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Read the constraints without the driving cells of the inputs, which would be
# counted into every arc of the timing model
set ::clock_tree_built 1
read_sdc $views/constraints/$mode.sdc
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
