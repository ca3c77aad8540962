# Keep the hold delay cells of the SRAM inputs on the branch to the macro.
#
# Hold repair may put one delay cell at a register's output that serves both
# an SRAM input pin, which needs the delay, and other logic, which then pays
# it in setup (a hist_wdata bit ahead of the learning sum, for one). This
# moves every such other load to the net in front of the delay cell, so that
# the delay stands on the SRAM branch alone. A load stays behind the delay
# cell only if it is a macro input, or a buffer, inverter or delay cell whose
# loads lead to macro inputs alone. Ahead of the first repair, the SRAM pins of
# a net that also feeds logic get a buffer of their own, so that the repair
# has a branch to put its delay cells on.

proc sram_branch_is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

proc sram_branch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# True if the input pin leads to macro inputs alone, through repeaters only
proc sram_branch_reaches_macro {iterm depth} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    if {$depth > 12 || ![sram_branch_is_repeater $inst]} {
        return 0
    }
    set loads 0
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {![sram_branch_reaches_macro $load [expr {$depth + 1}]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# Move the loads that do not lead to a macro off every delay cell that stands
# between a register and an SRAM input pin. Returns the number of loads moved,
# or with count_only the number that would be moved.
proc sram_branch_move_loads {{count_only 0}} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            if {[string match *CLK* [[$pin getMTerm] getName]]} continue
            set net [$pin getNet]
            for {set depth 0} {$depth < 12} {incr depth} {
                set driver [sram_branch_driver $net]
                if {$driver eq ""} break
                set cell [$driver getInst]
                if {![sram_branch_is_repeater $cell]} break
                set input ""
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        set input $iterm
                    }
                }
                if {$input eq "" || [$input getNet] eq "NULL"} break
                if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        if {[sram_branch_reaches_macro $load 0]} continue
                        if {$count_only} {
                            incr moved
                            continue
                        }
                        puts [format "SRAM branch: %s/%s moved ahead of %s (%s)" \
                            [[$load getInst] getName] [[$load getMTerm] getName] \
                            [$cell getName] [$inst getName]]
                        $load disconnect
                        $load connect [$input getNet]
                        incr moved
                    }
                }
                set net [$input getNet]
            }
        }
    }
    return $moved
}

# Give the SRAM input pins of every net that also feeds other logic a buffer
# of their own, ahead of the first repair, so that hold repair can delay the
# branch to the macros without delaying the logic. Returns the buffers added.
proc sram_branch_isolate {} {
    set block [ord::get_db_block]
    set added 0
    set done {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            if {[string match *CLK* [[$pin getMTerm] getName]]} continue
            set net [$pin getNet]
            if {[dict exists $done [$net getName]]} continue
            dict set done [$net getName] 1
            set macro_pins {}
            set others 0
            set sx 0
            set sy 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] isBlock]} {
                    lappend macro_pins [sta::db_to_sta_pin $load]
                    lassign [$load getAvgXY] found x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                } else {
                    incr others
                }
            }
            if {$others == 0 || [sram_branch_driver $net] eq ""} continue
            set n [llength $macro_pins]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $macro_pins \
                -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
                -buffer_name sram_branch -net_name sram_branch
            incr added
        }
    }
    puts "SRAM branch: $added buffers give SRAM input pins a branch of their own"
    return $added
}

# Move the loads, repair hold and setup again, and repeat until no delay cell
# in front of an SRAM input feeds other logic. The repair of each round keeps
# the nets that lead both to SRAM inputs and to other logic as they are (see
# sram_branch_protect below), so that it puts its delay cells on the branches
# to the macros; otherwise it delays a buffer that the setup repair put in
# front of both again. Loads left after three rounds
# are reported here and fail the netlist check (scripts/check_sram_branches.py)
proc sram_branch_repair {} {
    for {set round 1} {$round <= 3} {incr round} {
        set moved [sram_branch_move_loads]
        puts "SRAM branch: round $round moved $moved loads"
        if {$moved == 0} {
            return
        }
        estimate_parasitics -placement
        sram_branch_protect
        repair_timing_helper
        sram_branch_release
    }
    set left [sram_branch_move_loads 1]
    puts "SRAM branch: WARNING $left loads still behind delay cells in front of SRAM inputs after 3 rounds"
}

# Whether the input pin leads, through repeaters, to macro inputs and to
# other logic: a list of two flags
proc sram_branch_leads {iterm depth} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return {1 0}
    }
    if {$depth > 12 || ![sram_branch_is_repeater $inst]} {
        return {0 1}
    }
    set macros 0
    set logic 0
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [sram_branch_leads $load [expr {$depth + 1}]] m l
            set macros [expr {$macros || $m}]
            set logic [expr {$logic || $l}]
        }
    }
    return [list $macros $logic]
}

# Mark dont_touch every net that leads, through repeaters, both to SRAM inputs
# and to other logic, and every buffer or inverter that drives such a net, so
# that a later hold repair can only delay the branches that lead to macros.
# Without the drivers, the hold repair at global route resized a slew buffer
# ahead of an SRAM read and write enable, and of the gate that both feed,
# into a delay cell. Returns the nets marked; sram_branch_release clears them.
proc sram_branch_protect {} {
    set block [ord::get_db_block]
    set ::sram_branch_protected {}
    set ::sram_branch_protected_insts {}
    foreach net [$block getNets] {
        set sig [$net getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND" || $sig eq "CLOCK"} continue
        if {[sram_branch_driver $net] eq ""} continue
        set to_macros 0
        set to_logic 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [sram_branch_leads $load 0] macros logic
            incr to_macros $macros
            incr to_logic $logic
        }
        if {$to_macros > 0 && $to_logic > 0} {
            lappend ::sram_branch_protected $net
            set_dont_touch [sta::db_to_sta_net $net]
            set driver [[sram_branch_driver $net] getInst]
            if {[sram_branch_is_repeater $driver] && ![$driver isDoNotTouch]} {
                lappend ::sram_branch_protected_insts $driver
                set_dont_touch [sta::db_to_sta_inst $driver]
            }
        }
    }
    puts "SRAM branch: [llength $::sram_branch_protected] nets that feed SRAM branches and logic kept as they are,\
        with [llength $::sram_branch_protected_insts] buffers and inverters that drive them"
    return [llength $::sram_branch_protected]
}

proc sram_branch_release {} {
    foreach net $::sram_branch_protected {
        unset_dont_touch [sta::db_to_sta_net $net]
    }
    foreach inst $::sram_branch_protected_insts {
        unset_dont_touch [sta::db_to_sta_inst $inst]
    }
    set ::sram_branch_protected {}
    set ::sram_branch_protected_insts {}
}
