# Placement view

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Mark the spare cells, so that their sets show over the logic
select -type Inst -name spare_* -highlight 0
save_image -resolution 2 $::env(IMAGE_PNG)
