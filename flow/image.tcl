# Picture of the placed design

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::show "source $::env(FLOW_CONFIG_DIR)/image_view.tcl" false
