# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Cells of one set, by name within the set
set spare_kinds {
    inv_0 sg13g2_inv_2
    inv_1 sg13g2_inv_2
    nand2_0 sg13g2_nand2_2
    nand2_1 sg13g2_nand2_2
    nor2_0 sg13g2_nor2_2
    nor2_1 sg13g2_nor2_2
    a21oi_0 sg13g2_a21oi_2
    o21ai_0 sg13g2_o21ai_1
    mux2_0 sg13g2_mux2_2
    xor2_0 sg13g2_xor2_1
    flop_0 sg13g2_sdfrbpq_1
    flop_1 sg13g2_sdfrbpq_1
}
set square [expr {240 * $dbu}]
set pin_strip [expr {30 * $dbu}]

# Collect the areas a set must stay out of: every macro with the strip round
# its pins, and the placement blockages of the stack gaps
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $pin_strip}] [expr {[$box yMin] - $pin_strip}] \
        [expr {[$box xMax] + $pin_strip}] [expr {[$box yMax] + $pin_strip}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x y keep_out core margin} {
    if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
            || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
        return 0
    }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Find the flip-flops on a domain's main clock net: a clock port, or the root
# gate of clk_core. Their clock and scan enable nets serve the spare flip-flops.
set root_gate [$block findInst u_clocks.u_core_gate.u_cell]
set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set on_root 0
    foreach bterm [$clock_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set on_root 1
        }
    }
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] eq $root_gate} {
        set on_root 1
    }
    if {!$on_root} continue
    lassign [$inst getLocation] x y
    lappend domain_flops [list $x $y $clock_net [[$inst findITerm SCE] getNet]]
}
if {[llength $domain_flops] == 0} {
    error "Spares: no flip-flop on a domain's main clock net"
}

proc nearest_flop {x y flops} {
    set best ""
    set best_distance inf
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

proc tie_net {block db name master_name net_name} {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block $net_name]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return [list $tie $net]
}

# Place one set in each square of the grid whose centre, or a point near it,
# lies in the standard cell area
set columns [expr {int(ceil(double([$core dx]) / $square))}]
set rows [expr {int(ceil(double([$core dy]) / $square))}]
set step [expr {$square / 8}]
set margin [expr {10 * $dbu}]
set sets 0
set cells 0
set domains {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $square}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $square}]

        # Take the free point nearest the centre, within the square's middle half
        set point ""
        set best inf
        for {set i -3} {$i <= 3} {incr i} {
            for {set j -3} {$j <= 3} {incr j} {
                set x [expr {int($centre_x + $i * $step / 2)}]
                set y [expr {int($centre_y + $j * $step / 2)}]
                if {![spare_free $x $y $keep_out $core $margin]} continue
                set distance [expr {abs($i) + abs($j)}]
                if {$distance < $best} {
                    set best $distance
                    set point [list $x $y]
                }
            }
        }
        if {$point eq ""} continue
        lassign $point x y

        # Tie cells: low for every gate input and flip-flop data, high for the
        # flip-flops' reset, so that they shift with the chain
        set prefix "spare_${column}_${row}"
        lassign [tie_net $block $db ${prefix}_tielo sg13g2_tielo ${prefix}_low] low_cell low_net
        lassign [tie_net $block $db ${prefix}_tiehi sg13g2_tiehi ${prefix}_high] high_cell high_net
        set flop [nearest_flop $x $y $domain_flops]
        lassign $flop flop_x flop_y clock_net scan_enable_net
        dict incr domains [$clock_net getName]

        set placed [list $low_cell $high_cell]
        foreach {kind master_name} $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
            lappend placed $inst
            if {[string match "flop_*" $kind]} {
                # Clock the flip-flop from its area's domain with its data held,
                # and loop its scan input until the chains are stitched
                set q_net [odb::dbNet_create $block ${prefix}_${kind}_q]
                [$inst findITerm Q] connect $q_net
                [$inst findITerm SCD] connect $q_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $scan_enable_net
                [$inst findITerm D] connect $low_net
                [$inst findITerm RESET_B] connect $high_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
        $low_cell setDoNotTouch 1
        $high_cell setDoNotTouch 1

        # Lay the set out in two rows of cells from the free point
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set cell_x $x
        set cell_y $y
        set half [expr {[llength $placed] / 2}]
        foreach inst $placed index [lsearch -all $placed *] {
            if {$index == $half} {
                set cell_x $x
                set cell_y [expr {$y + $row_height}]
            }
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
        }
        incr sets
        incr cells [llength $placed]
    }
}
puts "Spares: $sets sets, $cells cells, in a grid of $columns x $rows squares"
dict for {net count} $domains {
    puts "Spares: [expr {2 * $count}] flip-flops on $net"
}
