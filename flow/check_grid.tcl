# Supply checks after the grid

set block [ord::get_db_block]

# Stop on any instance with a supply pin left open
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "Supply: $open_pins supply pins are not connected"
}

# Stop on a grid with floating parts or unreached macros; cells are not placed yet
foreach net {VDD VSS} {
    if {[info exists placed]} {
        check_power_grid -net $net
    } else {
        check_power_grid -net $net -floorplanning
    }
}
puts "Supply: every supply pin is connected and both grids are whole"
