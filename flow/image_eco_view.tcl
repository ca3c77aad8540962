# View of the area that the change touched

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the changed cells, then the changed nets
set block [ord::get_db_block]
set changed {}
foreach pattern $::env(IMAGE_CELLS) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend changed $inst
        }
    }
}
if {[llength $changed] == 0} {
    error "Image: no cell matches $::env(IMAGE_CELLS)"
}
foreach pattern $::env(IMAGE_CELLS) {
    select -type Inst -name $pattern -highlight 0
}
foreach pattern $::env(IMAGE_NETS) {
    select -type Net -name $pattern -highlight 1
}

# Frame every changed cell with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDefUnits]
set margin [expr {30 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "Image: [llength $changed] changed cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
gui::zoom_to {*}$area
save_image -area $area -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] \
    $::env(IMAGE_PNG)
