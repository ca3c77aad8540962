# Picture of the placed design

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "image_view.tcl"}]
gui::show "source $::env(FLOW_CONFIG_DIR)/$view" false
