# Core box and macro placement

set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the row site
set site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Take the core fixed at RTL freeze, which must lie on whole sites and rows
lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
    error "Floorplan: core $core_width x $core_height um is not on whole sites and rows"
}

# Keep the margins on whole sites, rows and tracks, which the row grid counts from the die origin
lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# Find each macro by the wrapper instance that holds it
proc find_macro {block key} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.${key}.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Floorplan: expected one macro under $key, found [llength $found]"
    }
    return [lindex $found 0]
}

# Put macros on the manufacturing grid, or the grid's vias to their supply pins are dropped
set grid [ord::dbu_to_microns [[[ord::get_db] getTech] getManufacturingGrid]]

proc place_at {inst orient x y grid} {
    set x [snap $x $grid]
    set y [snap $y $grid]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: %-28s %-2s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

set ram_i [find_macro $block u_ram_i]
set ram_q [find_macro $block u_ram_q]
set applied [find_macro $block u_applied]
set hist0 [find_macro $block u_hist0]
set hist1 [find_macro $block u_hist1]
set hist2 [find_macro $block u_hist2]
set hist3 [find_macro $block u_hist3]
set rpt [find_macro $block u_rpt]

set ram_width [microns [[$ram_i getMaster] getWidth]]
set ram_height [microns [[$ram_i getMaster] getHeight]]
set table_width [microns [[$hist0 getMaster] getWidth]]
set table_height [microns [[$hist0 getMaster] getHeight]]
set applied_width [microns [[$applied getMaster] getWidth]]
set gap $::env(STACK_GAP)

# Put the burst buffers on the south edge, pins facing the lanes above
place_at $ram_i MX $x0 $y0 $grid
place_at $ram_q MX [expr {$x0 + $ram_width + $::env(BURST_RAM_GAP)}] $y0 $grid

# Put the applied table in the south-east corner under the stack, pins facing
# north into channel C beside the table logic
place_at $applied MX [expr {$x1 - $applied_width}] $y0 $grid

# Stack the five tables on the east edge with three equal channels between
set channel [expr {floor(($core_height - $ram_height - 5 * $table_height - 2 * $gap) / 3.0 / $grid) * $grid}]
set stack_x [expr {$x1 - $table_width}]
set y [expr {$y1 - $table_height}]
place_at $hist0 R0 $stack_x $y $grid
set y [expr {$y - $channel - $table_height}]
place_at $hist1 MX $stack_x $y $grid
set y [expr {$y - $gap - $table_height}]
place_at $hist2 R0 $stack_x $y $grid
set y [expr {$y - $channel - $table_height}]
place_at $hist3 MX $stack_x $y $grid
set y [expr {$y - $gap - $table_height}]
place_at $rpt R0 $stack_x $y $grid
puts [format "Floorplan: channels of %.3f um" $channel]

# Block the two 5 um gaps of the stack. The tables' Metal4 supply pins run to
# these edges, and a cell row there could neither be reached nor powered.
foreach {upper lower} [list $hist1 $hist2 $hist3 $rpt] {
    set top [[$upper getBBox] yMin]
    set bottom [[$lower getBBox] yMax]
    odb::dbBlockage_create $block [[$upper getBBox] xMin] $bottom [[$upper getBBox] xMax] $top
}

# Keep Metal1 wires off every SRAM. The router spaces them from an SRAM's
# Metal1 obstruction by the 0.18 um minimum, but the SRAMs' Metal1 at their
# edges is wide and wants 0.22 um (M1.e) to 0.6 um (M1.f).
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set keepout [ord::microns_to_dbu $::env(MACRO_METAL1_HALO)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal1 \
            [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
    }
}
