# Before the clock tree

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Find the root gate of clk_core and the registers on the ungated root
set gate [$block findInst u_clocks.u_core_gate.u_cell]
if {$gate eq "NULL"} {
    error "Clock tree: no root gate u_clocks.u_core_gate.u_cell"
}
set root_cells [list $gate]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_clocks.u_enable_sync.stage*} $name] || [string match {u_clocks.enable_q*} $name] \
            || [string match {u_clocks.core_tick*} $name]} {
        lappend root_cells $inst
    }
}

# Move the gate and its enable registers right under the clk_core pin, so that
# the tree starts at the north edge and the ungated root stays short
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core yMax] - 2 * $row_height}]
set x $pin_x
foreach inst $root_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
set box [$gate getBBox]
puts [format "Clock tree: root gate at %.2f %.2f, %.2f um from the clk_core pin" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [expr {abs([$box xMin] - $pin_x) + abs([$pin_box yMin] - [$box yMax])}]]]
$gate setPlacementStatus FIRM
