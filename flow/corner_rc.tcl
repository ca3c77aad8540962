# Wire capacitance of a timing corner

# Put back the tech LEF's cut resistances (20 ohm on Via1 to Via4, 4 and 2.2
# ohm on TopVia1 and TopVia2), with which sign-off extracts. The platform's
# setRC.tcl gives a tenth of them for wire estimates, and set_layer_rc writes
# that into the database, which extraction reads. The values are in kohm, the
# liberty's unit, as in setRC.tcl.
proc set_lef_via_resistance {} {
    foreach {layer resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
        set_layer_rc -via $layer -resistance $resistance
    }
}

# The rules file holds one nominal model. Sign-off times the slow corner with
# 12% more and the fast corner with 12% less capacitance than nominal, so the
# flow extracts once and scales the SPEF's capacitance unit the same way.
proc write_corner_spef {corner spef} {
    set scales [dict create slow 1.12 fast 0.88 typ 1.0]
    if {![dict exists $scales $corner]} {
        error "Corner RC: no capacitance scale for corner $corner"
    }
    set scale [dict get $scales $corner]
    set nominal [file rootname $spef]_nominal_[pid].spef

    set_lef_via_resistance
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $nominal

    # Copy the SPEF with a new capacitance unit, and refuse one without it
    set in [open $nominal r]
    set out [open $spef w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    file delete $nominal
    if {!$found} {
        error "Corner RC: no *C_UNIT line in the extracted SPEF"
    }
    puts "Corner RC: $corner capacitance x$scale of nominal, rules $::env(PLATFORM_DIR)/rcx_patterns.rules"
}

# Extract, scale and read the wires of a stage database
proc read_corner_parasitics {corner} {
    set spef [file join [file dirname [file normalize $::env(STAGE_ODB)]] "rc_[pid]_$corner.spef"]
    write_corner_spef $corner $spef
    read_spef $spef
    file delete $spef
}
