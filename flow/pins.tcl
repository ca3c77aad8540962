# Pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

# Side pins on Metal3 every fourth track, top pins on Metal2 every tenth
set side_pitch 1.68
set top_pitch 4.8
set pin_depth 1.0

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc macro_box {block key} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.${key}.*" [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    error "Pins: no macro under $key"
}

# Expand buses into bits, least significant first
proc bits {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc place_column {names x y_start pitch depth} {
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x [snap $y 0.42]] \
            -pin_size [list $depth 0.2]
        set y [expr {$y + $pitch}]
    }
}

proc place_row {names x_start y pitch depth} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer Metal2 -location [list [snap $x 0.48] $y] \
            -pin_size [list 0.2 $depth]
        set x [expr {$x + $pitch}]
    }
}

set west_x [expr {$pin_depth / 2}]
set east_x [expr {$die_width - $pin_depth / 2}]
set north_y [expr {$die_height - $pin_depth / 2}]

# Place the sample bus on the west edge, centred on clk_smp at 30% of the core height
set sample_low [concat [bits smp_valid 1] [bits smp_gate 1] [lrange [bits smp_data 48] 0 23]]
set sample_high [concat [bits rst_smp_n 1] [lrange [bits smp_data 48] 24 47]]
set clock_y [expr {$y0 + 0.30 * $core_height}]
place_column $sample_low $west_x [expr {$clock_y - [llength $sample_low] * $side_pitch}] $side_pitch $pin_depth
place_column {clk_smp} $west_x $clock_y $side_pitch $pin_depth
place_column $sample_high $west_x [expr {$clock_y + $side_pitch}] $side_pitch $pin_depth

# Place the stop handshake just above the sample bus
set stop_y [expr {$clock_y + ([llength $sample_high] + 6) * $side_pitch}]
place_column {stop_req stop_ack} $west_x $stop_y $side_pitch $pin_depth

# Place the record port and the frequency word on the edge of channel B
set east_pins [concat [bits rec_valid 1] [bits rec_data 64] [bits freq_valid 1] [bits freq_word 32]]
set channel_bottom [lindex [macro_box $block u_hist3] 3]
set channel_top [lindex [macro_box $block u_hist2] 1]
set span [expr {([llength $east_pins] - 1) * $side_pitch}]
set east_start [expr {($channel_bottom + $channel_top - $span) / 2}]
place_column $east_pins $east_x $east_start $side_pitch $pin_depth

# Place the north pins west of the stack, clk_core at 55% of the core width
set gap_west $x0
set gap_east [lindex [macro_box $block u_hist0] 0]
set core_clock_x [expr {$x0 + 0.55 * $core_width}]
set core_pins [list clk_core rst_core_n core_clk_en]
set ring_pins [concat [bits ring_in_valid 1] [bits ring_in_data 8] [list clk_ring rst_ring_n] \
    [bits ring_out_valid 1] [bits ring_out_data 8]]
set test_pins [concat [list scan_en test_mode] [bits scan_in 8] [bits scan_out 8]]
set west_pins [concat $test_pins $ring_pins]
set north_start [expr {$core_clock_x - [llength $west_pins] * $top_pitch}]
if {$north_start < $gap_west || $core_clock_x + [llength $core_pins] * $top_pitch > $gap_east} {
    error "Pins: the north pins do not fit west of the stack"
}
place_row $west_pins $north_start $north_y $top_pitch $pin_depth
place_row $core_pins $core_clock_x $north_y $top_pitch $pin_depth

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "Pins: [$bterm getName] has no place"
    }
}
