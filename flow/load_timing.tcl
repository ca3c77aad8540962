# Stage database at one corner, clocks propagated

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate or extract the wires before the constraints, whose port budgets
# count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
switch -glob -- $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    extract {
        source [file join $::env(FLOW_CONFIG_DIR) corner_rc.tcl]
        read_corner_parasitics $::env(CORNER)
    }
    *.spef {
        read_spef $::env(PARASITICS)
    }
    default {
        error "Timing: unknown parasitics $::env(PARASITICS)"
    }
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
