# Before the repairs of placement

if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
    source $::env(LAYOUT_TOOL_TCL)
}
