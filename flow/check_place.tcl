# Checks after placement

set block [ord::get_db_block]
set failures {}

# Connect the cells that placement added, then check the supplies
global_connect
set placed 1
source $::env(FLOW_CONFIG_DIR)/check_grid.tcl

# Check the macros: fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Check that every cell is placed and legal; the check stops with an error on a fault
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# Check the constraints: no unconstrained endpoint, no port without a delay, no loop
sta::with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp {Warning} $setup_report]} {
    lappend failures "check_setup reports problems"
}

# Check that every path between two clocks is bounded by a maximum delay. Paths
# outside the path delay group, such as recovery checks, are looked at in full.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} continue
        sta::with_output_to_variable paths {
            report_checks -from $launch -to $capture -path_delay min_max \
                -group_path_count 100000 -format end
        }
        set group ""
        foreach line [split $paths "\n"] {
            if {[regexp {^\S+/\S+ group (.*)$} $line -> group]} continue
            if {$group eq "path delay" || ![regexp {\((MET|VIOLATED)\)\s*$} $line]} continue
            set endpoint [lindex $line 0]
            set target [get_pins -quiet $endpoint]
            if {$target eq ""} {
                set target [get_ports $endpoint]
            }
            sta::with_output_to_variable path {
                report_checks -from $launch -to $target -path_delay min_max -format full
            }
            if {![regexp {\smax_delay\s*$} $path] && ![regexp {\smax_delay\n} $path]} {
                lappend failures "unbounded crossing [get_name $launch] to [get_name $capture]: $endpoint"
            }
        }
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "Check: $failure"
    }
    error "Check: [llength $failures] checks failed after placement"
}
puts "Check: supplies, macros, placement, constraints and crossings are clean"

# Check the port buffers
source [file join $::env(FLOW_CONFIG_DIR) check_ports.tcl]
