# Failing endpoints by class against a speed grade

# Stop on any input that is missing and on any report that can't be read.
# The caller sees a non-zero exit, never an empty table.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "no file $path"
    }
    return $path
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

proc name {object} {
    sta::get_full_name $object
}

proc clean {text} {
    string map {"\t" " " "\n" " "} $text
}

proc emit {args} {
    puts $::table [join [lmap word $args {clean $word}] "\t"]
}

# Unit of an instance or pin: its first level of hierarchy, or the top
proc unit {object} {
    set text [name $object]
    if {[regexp {^(u_[a-z_0-9]+)\.} $text -> unit]} {
        return $unit
    }
    return top
}

proc on_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [[$pin instance] liberty_cell]
    expr {$cell ne "NULL" && [string match RM_* [$cell name]]}
}

proc cell_name {instance} {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        return ?
    }
    regsub {^sg13g2_} [$cell name] {}
}

# Pins of a path from its startpoint to its end, without the launching clock network
proc data_pins {end} {
    set pins [[$end path] pins]
    if {[lindex $pins 0] eq [$end pin]} {
        set pins [lreverse $pins]
    }
    set first [lsearch -exact $pins [startpoint $end]]
    if {$first < 0} {
        error "the startpoint of the path to [name [$end pin]] is not on its path"
    }
    lrange $pins $first end
}

# Instances between the start and the end of a path, in order, as "instance libcell"
proc path_cells {end} {
    set pins [data_pins $end]
    set skip {}
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
        if {![$pin is_top_level_port]} {
            lappend skip [name [$pin instance]]
        }
    }
    set cells {}
    set seen {}
    foreach pin $pins {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set instance [$pin instance]
        set label [name $instance]
        if {$label in $skip || [dict exists $seen $label]} continue
        dict set seen $label 1
        lappend cells [list $label [cell_name $instance]]
    }
    return $cells
}

# Cells of a path as libcell names, buffers and inverters included, shortened when long
proc cell_summary {cells} {
    set names [lmap cell $cells {lindex $cell 1}]
    if {[llength $names] == 0} {
        return "no cell"
    }
    if {[llength $names] > 12} {
        return "[join [lrange $names 0 5] { }] ... [join [lrange $names end-3 end] { }] ([llength $names] cells)"
    }
    return [join $names " "]
}

proc startpoint {end} {
    sta::get_property $end startpoint
}

# Class of a path end
proc classify {end} {
    set start [startpoint $end]
    set finish [$end pin]
    set role [$end check_role]
    set from_port [$start is_top_level_port]
    set to_port [$finish is_top_level_port]
    set start_name [name $start]
    set finish_name [name $finish]

    if {[$end is_path_delay]} {
        if {$from_port || $to_port} {
            return "port bound"
        }
        return "crossing"
    }
    if {$role in {recovery removal}} {
        set capture [$end target_clk]
        return "reset $role, [expr {$capture eq "NULL" ? "no clock" : [name $capture]}]"
    }
    if {[$end is_gated_clock] || (!$to_port && [cell_name [$finish instance]] eq "slgcp_1"
            && [string match */GATE $finish_name])} {
        set capture [$end target_clk]
        return "clock gate enable, [expr {$capture eq "NULL" ? "no clock" : [name $capture]}]"
    }
    if {[on_macro $start]} {
        if {[unit $start] eq "u_burst"} {
            return "SRAM read, burst buffer"
        }
        return "SRAM read, tables"
    }
    if {[on_macro $finish]} {
        return "SRAM write and address"
    }
    if {$from_port} {
        switch -glob -- $start_name {
            smp_* { return "sample bus" }
            ring_* { return "ring port" }
            scan_* { return "scan port" }
            default { return "input port" }
        }
    }
    if {$to_port} {
        switch -glob -- $finish_name {
            rec_* - freq_* { return "record port" }
            ring_* { return "ring port" }
            scan_* { return "scan port" }
            default { return "output port" }
        }
    }
    set launch [sta::get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {$launch ne "NULL" && $capture ne "NULL" && [name $launch] ne [name $capture]} {
        return "crossing without bound"
    }

    # Class the loop filter's last stage and the position chain apart from the rest of their units
    set register [name [$finish instance]]
    if {[regexp {^u_loop\.(freq_word|integrator)\[} $register]} {
        return "loop filter last stage, u_loop"
    }
    if {[regexp {^u_postime\.(first_phase|reference_[a-z]+|difference|difference_sum)\[} $register]} {
        return "position chain, u_postime"
    }
    return "register to register, [unit $finish]"
}

proc path_text {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    sta::redirect_string_end
}

# Path report of one end into the detail file
proc detail {title end} {
    puts $::details "==== $title"
    puts $::details [path_text $end]
}

set ::gate_lead 0.0

if {[catch {
    set mode [need MODE]
    set corner [need CORNER]
    set sdc [need_file [need FLOW_SDC]]
    set out [need GRADE_OUT]
    set libs [need CORNER_LIBS]
    foreach lib $libs {
        need_file $lib
    }
    puts "Grade: $mode mode, $corner corner, $sdc"

    if {[info exists ::env(STAGE_ODB)] && $::env(STAGE_ODB) ne ""} {
        # Read a stage database of the layout tool with its estimated or
        # extracted wires. Before the clock tree the clocks stay ideal.
        need_file $::env(STAGE_ODB)
        set netlist $::env(STAGE_ODB)
        set spef $::env(PARASITICS)
        source [file join $::env(FLOW_CONFIG_DIR) load_timing.tcl]
        if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
            unset_propagated_clock [all_clocks]

            # Take the lead of each gate below the root over its registers off
            # the gate's setup: the tree puts a gate and a buffer ahead of them
            set ::gate_lead [expr {$corner eq "slow" ? 0.5 : 0.3}]
            puts "Grade: clock gate enables timed against a lead of $::gate_lead ns"
        }
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1
    } else {
        # Read the layout as sign-off does: wires, constraints with the tree built, wires again
        set netlist [need_file [need NETLIST]]
        set spef [need_file [need SPEF]]
        foreach lib $libs {
            read_liberty $lib
        }
        read_verilog $netlist
        link_design gallego_ssw
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        read_spef $spef
    }
    set_cmd_units -time ns -capacitance fF

    file mkdir [file dirname $out]
    set table [open $out.tmp w]
    set details [open $out.paths.tmp w]
    emit run $mode $corner $sdc $netlist $spef

    # Worst slack of each side, to set beside sign-off's figures
    foreach side {max min} {
        emit worst $mode $corner $side [ns [sta::worst_slack_cmd $side]]
        puts "Grade: worst $side slack [ns [sta::worst_slack_cmd $side]] ns"
    }

    # Endpoints by class: how many, how many fail, the worst slack and its path
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
        set classes {}
        set missed {}
        set failing 0
        set slacks {}
        foreach end $ends {
            set class [classify $end]
            set slack [$end slack]
            if {$side eq "max" && [string match "clock gate enable*" $class]} {
                set slack [expr {$slack - $::gate_lead * 1e-9}]
            }
            dict set slacks $end $slack
            if {$slack < 0} {
                incr failing
                dict incr missed $class
            }
            dict lappend classes $class $end
        }
        puts "Grade: $side, [llength $ends] endpoints, $failing failing, [dict size $classes] classes"
        foreach class [lsort [dict keys $classes]] {
            set members [dict get $classes $class]
            set worst [lindex $members 0]
            foreach end $members {
                if {[dict get $slacks $end] < [dict get $slacks $worst]} {
                    set worst $end
                }
            }
            set count [expr {[dict exists $missed $class] ? [dict get $missed $class] : 0}]
            set cells [path_cells $worst]
            emit class $mode $corner $side $class [llength $members] $count [ns [dict get $slacks $worst]] \
                [name [startpoint $worst]] [name [$worst pin]] [cell_summary $cells]
            puts [format "Grade:   %-40s %6d endpoints, %5d failing, worst %7s ns, %s to %s" $class [llength $members] \
                $count [ns [dict get $slacks $worst]] [name [startpoint $worst]] [name [$worst pin]]]
            detail "$mode $corner $side $class" $worst
        }
        emit failing $mode $corner $side $failing
    }

    # Crossings against their bounds, each endpoint with its slack. The groups
    # follow the crossing file; pointer marks the burst buffer's pointers, ready
    # flags and flag clears, which take the tighter bound.
    set crossings {
        stop_req other {-from [get_ports stop_req] -to [get_pins {u_frontend.u_stop_sync.stage[0]*/D}]}
        core_clk_en other {-from [get_ports core_clk_en] -to [get_pins {u_clocks.u_enable_sync.stage[0]*/D}]}
        rst_smp_n other {-from [get_ports rst_smp_n] -to [get_pins {u_clocks.u_smp_reset.stage[*]*/RESET_B}]}
        rst_core_n other {-from [get_ports rst_core_n] -to [get_pins {u_clocks.u_core_reset.stage[*]*/RESET_B}]}
        rst_ring_n other {-from [get_ports rst_ring_n] -to [get_pins {u_clocks.u_ring_reset.stage[*]*/RESET_B}]}
        "Gray write pointer" pointer {-from [get_cells {u_burst.write_gray[*]*}] -to [get_pins {u_burst.u_write_sync.stage[0]*/D}]}
        "boundary pointer" pointer {-from [get_cells {u_burst.boundary[*]*}] -to [get_pins {u_burst.u_boundary_sync.stage[0]*/D}]}
        "writer ready flag" pointer {-from [get_cells {u_burst.writer_flag*}] -to [get_pins {u_burst.u_writer_flag_sync.first*/D}]}
        "sample reset flag clear" pointer {-from [get_cells {u_clocks.u_smp_reset.stage[1]*}] -to [get_pins {u_burst.u_writer_flag_sync.first*/RESET_B}]}
        "Gray read pointer" pointer {-from [get_cells {u_burst.read_gray[*]*}] -to [get_pins {u_burst.u_read_sync.stage[0]*/D}]}
        "reader ready flag" pointer {-from [get_cells {u_burst.reader_flag*}] -to [get_pins {u_burst.u_reader_flag_sync.first*/D}]}
        "core reset flag clear" pointer {-from [get_cells {u_clocks.u_core_reset.stage[1]*}] -to [get_pins {u_burst.u_reader_flag_sync.first*/RESET_B}]}
        "sample configuration set" other {-from [get_cells {u_regs.smp_cfg_*}] -to [get_clocks clk_smp]}
        "core configuration set" other {-from [get_cells {u_regs.core_cfg_*}] -to [get_clocks clk_core]}
        "sample set acknowledge" other {-from [get_cells {u_smp_config.apply_ack*}] -to [get_pins {u_regs.u_smp_cfg_ack_sync.stage[0]*/D}]}
        "core set acknowledge" other {-from [get_cells {u_core_config.apply_ack*}] -to [get_pins {u_regs.u_core_cfg_ack_sync.stage[0]*/D}]}
        "sample set request level" other {-from [get_cells {u_smp_config.u_req_sync.stage[1]*}] -to [get_pins {u_regs.u_smp_cfg_seen_sync.stage[0]*/D}]}
        "core set request level" other {-from [get_cells {u_core_config.u_req_sync.stage[1]*}] -to [get_pins {u_regs.u_core_cfg_seen_sync.stage[0]*/D}]}
        "sample snapshot request" other {-from [get_cells {u_regs.smp_snap_req*}] -to [get_pins {u_smp_snapshot.u_req_sync.stage[0]*/D}]}
        "core snapshot request" other {-from [get_cells {u_regs.core_snap_req*}] -to [get_pins {u_core_snapshot.u_req_sync.stage[0]*/D}]}
        "sample snapshot" other {-from [get_cells {u_smp_snapshot.snap_*}] -to [get_clocks clk_ring]}
        "core snapshot" other {-from [get_cells {u_core_snapshot.snap_*}] -to [get_clocks clk_ring]}
        "table access fields" other {-from [get_cells {u_regs.tbl_*}] -to [get_clocks clk_core]}
        "table result and acknowledge" other {-from [get_cells {u_postime.tbl_ack* u_postime.tbl_rdata*}] -to [get_clocks clk_ring]}
    }
    # The timer takes no clock uncertainty off a bound without clock latency. Give
    # each group's slack with its capture clock's setup uncertainty taken off too.
    set written [file join [file dirname $out] constraints_${mode}_$corner.sdc]
    write_sdc -no_timestamp -digits 6 $written
    set uncertainty {}
    set channel [open $written]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value clock]} {
            dict set uncertainty $clock $value
        }
    }
    close $channel
    foreach clock [all_clocks] {
        if {![dict exists $uncertainty [name $clock]]} {
            error "no setup uncertainty of [name $clock] in $written"
        }
    }

    foreach {group kind selection} $crossings {
        set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint {*}[eval list $selection]]
        set ends [lmap end $ends {expr {[$end is_path_delay] ? $end : [continue]}}]
        if {[llength $ends] == 0} {
            # The resets are constants in shift, so their bounds time nothing there
            if {$mode eq "shift" && ([string match rst_* $group] || [string match "* flag clear" $group])} {
                emit crossing $mode $corner $group $kind - 0 0 - - - - - -
                continue
            }
            error "no bounded path in the crossing group $group"
        }
        set worst [lindex $ends 0]
        set failing 0
        foreach end $ends {
            if {[$end slack] < 0} {
                incr failing
            }
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
            emit crossing_path $mode $corner $group [ns [$end slack]] [name [startpoint $end]] [name [$end pin]]
        }
        set text [path_text $worst]
        if {![regexp -line {^\s+(-?[0-9.]+)\s+[-0-9.]+\s+max_delay\s*$} $text -> bound]} {
            error "no max_delay line in the path report of $group"
        }
        detail "$mode $corner crossing $group" $worst
        set slack [ns [$worst slack]]
        set arrival [ns [$worst data_arrival_time]]
        set from [name [startpoint $worst]]
        set to [name [$worst pin]]

        # Asking for a pin's clocks runs a search that frees the path ends, so it comes last
        set capture [get_pins -of_objects [get_cells [name [[$worst pin] instance]]] -filter "is_register_clock"]
        set clocks [lmap clock [get_property $capture clocks] {name $clock}]
        if {[llength $clocks] != 1} {
            error "$group ends on a register with the clocks {$clocks}"
        }
        set margin [format %.3f [dict get $uncertainty [lindex $clocks 0]]]
        set uncertain [format %.3f [expr {$slack - $margin}]]
        emit crossing $mode $corner $group $kind [format %.3f $bound] [llength $ends] $failing $slack \
            $arrival $from $to $margin $uncertain
        puts [format "Grade:   crossing %-30s bound %5.2f ns, %4d paths, %3d failing, worst %7s ns, %7s ns less %s ns of %s" \
            $group $bound [llength $ends] $failing $slack $uncertain $margin [lindex $clocks 0]]
    }

    # SRAM outputs: worst path from each read data pin, the cells before its
    # register, a hold mux on the register's own output, and the clock leaf
    set macros [lsort [lmap instance [sta::network_leaf_instances] {
        set cell [$instance liberty_cell]
        expr {$cell ne "NULL" && [string match RM_* [$cell name]] ? [name $instance] : [continue]}
    }]]
    if {[llength $macros] != 8} {
        error "[llength $macros] SRAM macros found, 8 expected"
    }
    foreach macro $macros {
        set pins [lmap pin [get_pins -quiet $macro/*DOUT*] {
            expr {[llength [sta::net_load_pins [$pin net]]] > 0 ? [list [name $pin] $pin] : [continue]}
        }]
        set pins [lmap item [lsort -dictionary -index 0 $pins] {lindex $item 1}]
        if {[llength $pins] == 0} {
            error "$macro has no read data pin with a load"
        }
        set timed 0
        foreach pin $pins {
            set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                emit sram_pin $mode $corner $macro [name $pin] - - - - - - - - -
                continue
            }
            incr timed
            set end [lindex $ends 0]
            set slack [ns [$end slack]]
            set capture_latency [expr {[$end target_clk_delay] * 1e9}]
            set register [[$end pin] instance]
            set all_pins [[$end path] pins]
            if {[lindex $all_pins 0] eq [$end pin]} {
                set all_pins [lreverse $all_pins]
            }
            set clock_pin [lindex $all_pins [expr {[lsearch -exact $all_pins $pin] - 1}]]
            if {$clock_pin eq "" || [$clock_pin instance] ne [$pin instance]} {
                error "no clock pin of $macro ahead of [name $pin] on its path"
            }
            set cells [path_cells $end]

            # Find a gate on the path that also reads the register's own output,
            # directly or through one more gate: the register's enable mux
            set own_nets {}
            foreach output [get_pins -of_objects [get_cells [name $register]] -filter "direction == output"] {
                if {[$output net] ne "NULL"} {
                    dict set own_nets [name [$output net]] 1
                }
            }
            set hold_mux no
            foreach cell $cells {
                foreach input [get_pins -of_objects [get_cells [lindex $cell 0]] -filter "direction == input"] {
                    if {[$input net] eq "NULL"} continue
                    if {[dict exists $own_nets [name [$input net]]]} {
                        set hold_mux yes
                    }
                    foreach driver [sta::net_driver_pins [$input net]] {
                        if {[$driver is_top_level_port] || [name [$driver instance]] eq [name $register]} continue
                        foreach before [get_pins -of_objects [get_cells [name [$driver instance]]] -filter "direction == input"] {
                            if {[$before net] ne "NULL" && [dict exists $own_nets [name [$before net]]]} {
                                set hold_mux yes
                            }
                        }
                    }
                }
            }

            # Compare the clock nets of the macro and of its register
            set register_clock [get_pins -of_objects [get_cells [name $register]] -filter "is_register_clock"]
            set same_leaf -
            if {[llength $register_clock] == 1 && ![$clock_pin is_top_level_port] && [on_macro $clock_pin]} {
                set same_leaf [expr {[name [$clock_pin net]] eq [name [[lindex $register_clock 0] net]] ? "yes" : "no"}]
            }
            set launch_latency [get_property $clock_pin arrival_max_rise]
            if {![string is double -strict $launch_latency]} {
                error "no clock arrival at [name $clock_pin]"
            }
            set skew [format %.3f [expr {$capture_latency - $launch_latency}]]
            set load [sta::format_capacitance [[$pin net] capacitance [sta::cmd_scene] max] 2]
            set slew [sta::format_time [[lindex [$clock_pin vertices] 0] slew rise max] 3]

            # Hold of the same bit, asked last because a new search frees the path ends above
            set hold_ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
            set hold [expr {[llength $hold_ends] ? [ns [[lindex $hold_ends 0] slack]] : "-"}]
            emit sram_pin $mode $corner $macro [name $pin] $slack [name $register] [cell_summary $cells] \
                $hold_mux $same_leaf $load $slew $skew [name $clock_pin] $hold
        }
        if {$timed == 0 && $mode eq "func"} {
            error "no timed path from the read data of $macro"
        }
        puts "Grade:   SRAM $macro, $timed of [llength $pins] read data pins timed"
    }

    emit end
    close $table
    close $details
    file rename -force $out.tmp $out
    file rename -force $out.paths.tmp $out.paths
    puts "Grade: wrote $out"
} message]} {
    puts "Grade: FAIL $message"
    exit 1
}
