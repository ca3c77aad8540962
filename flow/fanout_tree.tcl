# Balanced buffer trees

# Follow a net through plain buffers to its loads, and list the buffers and nets passed
proc tree_loads {net} {
    set loads {}
    set buffers {}
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
            error "Tree: [$inst getName] inverts [$net getName]"
        }
        if {[regexp {^sg13g2_buf_} $master] && ![$inst isDoNotTouch]} {
            set next [[$inst findITerm X] getNet]
            lassign [tree_loads $next] more_loads more_buffers more_nets
            lappend loads {*}$more_loads
            lappend buffers $inst {*}$more_buffers
            lappend nets $next {*}$more_nets
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers $nets]
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split nodes {x y iterm} into groups of at most size. A cut falls after a
# whole number of groups, within the middle half of the nodes, at the widest
# gap between neighbours on either axis, so that groups do not straddle a
# macro or a channel: a leaf group across the table stack got wires of 270 um.
proc split_groups {nodes size} {
    set count [llength $nodes]
    if {$count <= $size} {
        return [list $nodes]
    }
    set groups [expr {($count + $size - 1) / $size}]
    set best_gap -1
    foreach axis {0 1} {
        set sorted [lsort -integer -index $axis $nodes]
        for {set whole 1} {$whole < $groups} {incr whole} {
            set cut [expr {$whole * $size}]
            if {$groups > 2 && ($cut < $count / 4 || $cut > 3 * $count / 4)} continue
            set gap [expr {[lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set best [list $sorted $cut]
            }
        }
    }
    lassign $best sorted cut
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [split_groups [lrange $sorted $cut end] $size]]
}

# Move a point that falls on a macro to the group member nearest it. The
# legalizer would otherwise push the buffer off the macro by up to half its
# height, and a group that straddles the table stack got 0.3 ns wires.
proc clear_of_macros {x y group} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set best ""
            foreach node $group {
                set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set point [lrange $node 0 1]
                }
            }
            return $point
        }
    }
    return [list $x $y]
}

# Rebuild the buffer tree of a net so that every load sits at the same depth.
# Each level groups the nodes of the level below by place into groups of at
# most fanout, with one buffer at the centre of each group, and a last buffer
# at the centre of the top level takes the wire from the driver. The new
# buffers and their nets are kept from later repairs, which would otherwise
# rebuffer single branches and undo the balance; the root net stays free.
proc build_balanced_tree {net_name prefix fanout cells} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "Tree: no net $net_name"
    }
    lassign [tree_loads $net] loads buffers nets

    # Hang every load on the root net and remove the old buffers
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach old $nets {
        odb::dbNet_destroy $old
    }

    set nodes [lmap load $loads {concat [iterm_center $load] [list $load]}]
    set built {}
    set level 0
    set made 0
    while {1} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set groups [expr {[llength $nodes] > $fanout ? [split_groups $nodes $fanout] : [list $nodes]}]
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
            lassign [clear_of_macros $x $y $group] x y
            set pins [lmap node $group {lindex $node 2}]
            set name "${prefix}_${level}_${index}"
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name "${name}_net"]
            set inst [sta::sta_to_db_inst $buffer]
            lappend built $buffer
            lappend next [list $x $y [$inst findITerm A]]
            incr index
            incr made
        }
        set nodes $next
        incr level
        if {[llength $nodes] == 1} break
    }
    foreach buffer $built {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    puts [format "Tree: %s rebuilt, %d loads at depth %d, %d buffers in place of %d" \
        $net_name [llength $loads] $level $made [llength $buffers]]
    return [list [llength $loads] $level $made [llength $buffers]]
}
