# Clock tree cells by kind and level

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set roots [expr {[info exists ::env(CLOCK_ROOTS)] ? $::env(CLOCK_ROOTS) : "clk_core clk_smp clk_ring"}]
set bins {1 2-3 4-7 8-15 16-31 32-63 64-127 128+}
puts "Clock tree: $::env(STAGE_ODB)"

proc bin_of {count} {
    foreach {limit label} {1 1 3 2-3 7 4-7 15 8-15 31 16-31 63 32-63 127 64-127} {
        if {$count <= $limit} {
            return $label
        }
    }
    return 128+
}

# Input pin that carries the clock through a cell, or empty for a sink
proc clock_input {master pin} {
    if {[string match "sg13g2_slgcp_*" $master] || [string match "sg13g2_lgcp_*" $master]} {
        return [expr {$pin eq "CLK"}]
    }
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        return [expr {$pin eq "A"}]
    }
    return 0
}

set failures 0
foreach root $roots {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
        puts "Clock tree: FAIL no net $root"
        incr failures
        continue
    }

    # Walk the tree from the port
    set kinds [dict create]
    set levels [dict create]
    set leaves [dict create]
    set sinks 0
    set cells 0
    set queue [list [list $net 1]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry current level
        set direct 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![clock_input $master $pin]} {
                incr direct
                incr sinks
                continue
            }
            set name [$instance getName]
            if {[dict exists $seen $name]} {
                puts "Clock tree: FAIL $name reached twice"
                incr failures
                continue
            }
            dict set seen $name 1
            incr cells
            dict incr kinds $master
            dict incr levels "$level $master"
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
        set driver [$current getName]
        if {$direct > 0 && $current ne $net} {
            dict set leaves $driver $direct
        }
    }

    # Print cells by kind and level
    puts "Clock tree: $root $cells cells, $sinks sinks, [dict size $leaves] nets that drive sinks"
    foreach master [lsort [dict keys $kinds]] {
        puts [format "Clock tree: %-8s kind %-18s %5d" $root $master [dict get $kinds $master]]
    }
    foreach key [lsort -dictionary [dict keys $levels]] {
        lassign $key level master
        puts [format "Clock tree: %-8s level %2d %-18s %5d" $root $level $master [dict get $levels $key]]
    }

    # Print sinks per leaf net
    set histogram [dict create]
    foreach label $bins {
        dict set histogram $label 0
    }
    dict for {leaf count} $leaves {
        dict incr histogram [bin_of $count]
    }
    set counts [dict values $leaves]
    if {[llength $counts] > 0} {
        puts [format "Clock tree: %-8s sinks per leaf net: min %d, mean %.1f, max %d" $root \
            [tcl::mathfunc::min {*}$counts] [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}] \
            [tcl::mathfunc::max {*}$counts]]
    }
    foreach label $bins {
        puts [format "Clock tree: %-8s leaves with %-7s sinks %5d" $root $label [dict get $histogram $label]]
    }
}
if {$failures > 0} {
    puts "Clock tree: FAIL $failures"
    exit 1
}
puts "Clock tree: done"
