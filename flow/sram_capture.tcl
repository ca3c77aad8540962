# SRAM read capture registers

# Follow a read data pin to the register that takes it, through buffers or
# an inverter pair that the placement repair may have put on the way. A pin
# that nothing reads gives "unread".
proc sram_capture_register {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [$load getIoType] ne "INPUT"} continue
            if {[string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
            lappend loads $load
        }
        if {[llength $loads] == 0 && $depth == 0} {
            return unread
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set iterm [$inst findITerm Y]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm X]
        }
    }
    return ""
}

# Widest master of a register's kind (sg13g2_sdfrbpq_1 and _2, say)
proc sram_capture_room {master} {
    set kind [regsub {_[0-9]+$} [$master getName] {}]
    set width [$master getWidth]
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${kind}_\[0-9\]+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

# Read data pins of every macro with their capture registers, as
# {macro {pin_x pin_y register} ...}
proc sram_capture_pins {block} {
    set found {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set pins {}
        foreach iterm [$macro getITerms] {
            if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set register [sram_capture_register $iterm]
            if {$register eq "unread"} continue
            if {$register eq ""} {
                error "SRAM capture: no register takes [$macro getName]/[[$iterm getMTerm] getName] straight from the pin"
            }
            lassign [$iterm getAvgXY] ok x y
            lappend pins [list $x $y $register]
        }
        if {[llength $pins] > 0} {
            lappend found $macro [lsort -integer -index 0 $pins]
        }
    }
    return $found
}

# Put each capture register in the rows beside its macro's pin edge, its data
# input over the pin, and fix it there for the rest of the flow. The placer
# pulls a register towards the logic on its output as hard as towards its one
# input, and left some 40 to 70 um from their pins (up to 11.2 fF on the read
# data net, against 10 fF). Freed after the tree, one was pushed from 10 to
# 39 um off its pin by the legalizer, to make room for the repair's buffers
# at the macro edge. Each register keeps room for the widest cell of its
# kind, so that the repairs can still size it.
proc sram_capture_place {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set levels_used 4

    # Keep the capture registers off blockages and off cells fixed before them
    set taken {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set found [sram_capture_pins $block]
    set registers {}
    foreach {macro pins} $found {
        foreach pin $pins {
            dict set registers [lindex $pin 2] 1
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $registers $inst]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set total 0
    set worst 0
    foreach {macro pins} $found {
        set box [$macro getBBox]
        set top [expr {[lindex $pins 0 1] > ([$box yMin] + [$box yMax]) / 2}]

        # Find the nearest rows on the pin side, nearest first
        set by_level {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
            if {$top && [$rbox yMin] >= [$box yMax]} {
                dict lappend by_level [expr {[$rbox yMin] - [$box yMax]}] $row
            } elseif {!$top && [$rbox yMax] <= [$box yMin]} {
                dict lappend by_level [expr {[$box yMin] - [$rbox yMax]}] $row
            }
        }
        set levels [lrange [lsort -integer [dict keys $by_level]] 0 [expr {$levels_used - 1}]]
        if {[llength $levels] == 0} {
            error "SRAM capture: no row beside the pins of [$macro getName]"
        }

        # Start each level with what is taken there already
        set used {}
        foreach level $levels {
            set rbox [[lindex [dict get $by_level $level] 0] getBBox]
            set spans {}
            foreach area $taken {
                lassign $area x0 y0 x1 y1
                if {$y0 < [$rbox yMax] && $y1 > [$rbox yMin]} {
                    lappend spans [list $x0 $x1]
                }
            }
            dict set used $level $spans
        }

        set farthest 0
        set rows_taken {}
        foreach pin $pins {
            lassign $pin pin_x pin_y register
            set master [$register getMaster]
            set width [sram_capture_room $master]
            set data_box [[$master findMTerm D] getBBox]
            set want [expr {$pin_x - ([$data_box xMin] + [$data_box xMax]) / 2}]

            # Try the wanted place and each side of every register already in a
            # row, on the site grid, and take the nearest free one
            set best ""
            foreach level $levels {
                foreach row [dict get $by_level $level] {
                    set rbox [$row getBBox]
                    set site [[$row getSite] getWidth]
                    set origin [$rbox xMin]
                    set tries [list $want]
                    foreach span [dict get $used $level] {
                        lappend tries [lindex $span 1] [expr {[lindex $span 0] - $width}]
                    }
                    foreach x $tries {
                        set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
                        if {$x < $origin || $x + $width > [$rbox xMax]} continue
                        set free 1
                        foreach span [dict get $used $level] {
                            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {!$free} continue
                        set cost [expr {abs($x - $want) + $level}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $row $level]
                        }
                    }
                }
            }
            if {$best eq ""} {
                error "SRAM capture: no free place for [$register getName] beside [$macro getName]"
            }
            lassign $best cost x row level
            $register setPlacementStatus PLACED
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            dict lappend used $level [list $x [expr {$x + $width}]]
            dict set rows_taken $level 1

            # Keep the next macro's registers off it: the burst buffers' rows meet in their gap
            set rbox [$row getBBox]
            lappend taken [list $x [$rbox yMin] [expr {$x + $width}] [$rbox yMax]]

            # Distance from the macro pin to the data input
            lassign [[$register findITerm D] getAvgXY] ok data_x data_y
            set distance [expr {abs($data_x - $pin_x) + abs($data_y - $pin_y)}]
            set farthest [expr {max($farthest, $distance)}]
            incr total
        }
        set worst [expr {max($worst, $farthest)}]
        puts [format "SRAM capture: %s, %d registers at its %s pins in %d rows, data input at most %.2f um from its pin" \
            [$macro getName] [llength $pins] [expr {$top ? "top" : "bottom"}] [dict size $rows_taken] \
            [expr {double($farthest) / $dbu}]]
    }
    puts [format "SRAM capture: %d registers placed and fixed, at most %.2f um from their pins" $total \
        [expr {double($worst) / $dbu}]]
}
