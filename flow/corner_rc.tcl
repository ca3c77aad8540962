# Wire capacitance of a timing corner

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
