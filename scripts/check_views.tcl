# Read-back of the hand-off views

set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "gallego_ssw"}]
set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)
set corner $::env(CORNER)
set part $::env(VIEWS_CHECK)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.010}]
set pessimism [expr {[info exists ::env(PESSIMISM)] ? $::env(PESSIMISM) : 0.050}]
file mkdir $out

proc fail {message} {
    puts "Views: FAIL $message"
    exit 1
}

proc need {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what is missing: $path"
    }
    return $path
}

# Run a read command and return the warnings it printed
proc quiet_read {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        fail "$what cannot be read: $message"
    }
    return [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
}

proc refuse_warnings {what warnings} {
    if {[llength $warnings]} {
        foreach line [lrange $warnings 0 9] {
            puts "Views: $what: $line"
        }
        fail "$what gave [llength $warnings] warnings, the first: [string trim [lindex $warnings 0]]"
    }
}

# Commands of an SDC file, continued lines joined
proc sdc_commands {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return [split [regsub -all {\\\n\s*} $text " "] "\n"]
}

# Ports that an exception of the block's SDC names. The timing model keeps
# none of these exceptions, so their figures are listed, not judged.
proc exception_ports {sdc} {
    set names {}
    foreach line [sdc_commands $sdc] {
        if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} continue
        foreach {all list} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
            foreach name $list {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

# Worst slack and clock of the paths from or to one port: {slack clock} or {none none}
proc port_figure {port direction delay} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst {none none}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "slack of a path at $port cannot be parsed: $slack"
        }
        set clock [get_property $end [expr {$direction eq "in" ? "endpoint_clock" : "startpoint_clock"}]]
        set name [expr {$clock eq "" ? "unclocked" : [regsub {_outside$} [get_name $clock] ""]}]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name]
        }
    }
    return $worst
}

# Figures of every signal port, one line each
proc write_figures {path} {
    set file [open $path w]
    foreach direction {in out} {
        set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
        foreach port [lsort [lmap port $ports {get_full_name $port}]] {
            foreach {check delay} {setup max hold min} {
                lassign [port_figure $port $direction $delay] slack clock
                puts $file "$direction $port $check $clock $slack"
            }
        }
    }
    close $file
}

proc read_figures {path} {
    need $path "figures of a session before"
    set figures {}
    set file [open $path r]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {![regexp {^(in|out) (\S+) (setup|hold) (\S+) (\S+)$} $line -> direction port check clock slack]
            || ($slack ne "none" && ![string is double -strict $slack])} {
            close $file
            fail "$path line $number cannot be parsed: $line"
        }
        dict set figures $direction,$port,$check [list $clock $slack]
    }
    close $file
    if {![dict size $figures]} {
        fail "$path holds no figures"
    }
    return $figures
}

proc format_slack {slack} {
    expr {$slack eq "none" ? "none" : [format %+.3f $slack]}
}

if {$part eq "flat"} {
    # Flat netlist with its SPEF and the block's own SDC
    set netlist [need $views/$design.v "netlist"]
    set spef [need $views/${design}_$corner.spef "SPEF of the $corner corner"]
    set sdc [need $views/${design}_$mode.sdc "SDC of the $mode mode"]
    foreach lib $::env(CORNER_LIBS) {
        read_liberty [need $lib "Liberty of the kit"]
    }
    puts "Views: flat $mode $corner reading $netlist"
    refuse_warnings "netlist" [quiet_read "netlist" read_verilog $netlist]
    refuse_warnings "netlist" [quiet_read "netlist" link_design $design]

    # Read the SDC and the port drive ahead of the SPEF, so that every load is
    # set before the wires are annotated
    refuse_warnings "SDC of the $mode mode" [quiet_read "SDC" read_sdc $sdc]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    refuse_warnings "SPEF of the $corner corner" [quiet_read "SPEF" read_spef $spef]
    report_parasitic_annotation

    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "flat $mode $corner: no setup or hold figure ($setup, $hold)"
    }
    puts "Views: flat $mode $corner setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    if {$mode ne "func"} {
        puts "Views: PASS flat $mode $corner read without warnings"
        exit 0
    }

    # Clock arrival at each reference pin of the port budgets
    set file [open $sdc r]
    set references {}
    while {[gets $file line] >= 0} {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $file
    set latency [open $out/latency_$corner.txt w]
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            fail "$clock has [dict size $pins] reference pins in $sdc"
        }
        set pin [lindex [dict keys $pins] 0]
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "no clock arrival at the reference pin $pin"
        }
        puts $latency "$clock $early $late"
        puts "Views: flat $corner reference of $clock at $pin, early [format %.3f $early] ns, late [format %.3f $late] ns"
    }
    close $latency

    write_figures $out/flat_$corner.txt
    puts "Views: PASS flat $mode $corner read without warnings, figures in $out/flat_$corner.txt"
    exit 0
}

if {$part ne "block"} {
    fail "unknown part $part"
}

# Block by its LEF and Liberty in a wrapper
set lef [need $views/$design.lef "LEF"]
set liberty [need $views/${design}_$corner.lib "Liberty of the $corner corner"]
set sdc [need $views/${design}_func.sdc "SDC of the func mode"]
set wrapper [need $::env(WRAPPER) "wrapper netlist"]
read_lef [need $::env(TECH_LEF) "technology LEF of the kit"]
read_lef [need $::env(CELL_LEF) "cell LEF of the kit"]
set warnings [quiet_read "LEF" read_lef $lef]
refuse_warnings "LEF" $warnings
refuse_warnings "Liberty of the $corner corner" [quiet_read "Liberty" read_liberty $liberty]
read_liberty [need [lindex $::env(CORNER_LIBS) 0] "cell Liberty of the kit"]
read_verilog $wrapper
set wrapper_name [file rootname [file tail $wrapper]]
refuse_warnings "wrapper" [quiet_read "wrapper" link_design $wrapper_name]

# Compare the pins of the LEF, the Liberty and the wrapper
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "the LEF has no macro $design"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    if {![llength [$term getMPins]]} {
        fail "LEF pin $name has no shape"
    }
    lappend lef_pins $name
}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    fail "the Liberty of the $corner corner has [llength $cells] cells $design"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus]} {
        set members [$pin member_iterator]
        while {[$members has_next]} {
            lappend lib_pins [get_name [$members next]]
        }
        $members finish
    } else {
        lappend lib_pins [get_name $pin]
    }
}
set lib_pins [lsort -unique $lib_pins]
set wrapper_pins [lmap pin [get_pins u_block/*] {regsub {^u_block/} [get_full_name $pin] ""}]
foreach {first first_name second second_name} [list \
        $lef_pins LEF $lib_pins Liberty $lib_pins Liberty $lef_pins LEF $wrapper_pins wrapper $lib_pins Liberty] {
    set missing {}
    foreach name $first {
        if {$name ni $second} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "$corner: [llength $missing] pins of the $first_name are not in the $second_name: [lrange $missing 0 9]"
    }
}
puts "Views: block $corner LEF and Liberty agree on [llength $lef_pins] signal pins, supplies [lsort $supplies],\
    size [format %.2f [ord::dbu_to_microns [$master getWidth]]] x [format %.2f [ord::dbu_to_microns [$master getHeight]]] um"

# Virtual environment: the block's clocks, port budgets and derates from its
# own SDC. A budget that counts from a reference register's clock arrival
# is moved by that arrival, late for setup and early for hold, as the flat
# timing counts it.
set latency [dict create]
set file [open [need $out/latency_$corner.txt "reference latencies of the flat session"] r]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> clock early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$out/latency_$corner.txt cannot be parsed: $line"
    }
    dict set latency $clock [dict create min $early max $late]
}
close $file

set environment [open $out/environment_$corner.sdc w]
foreach line [sdc_commands $sdc] {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{\S+\}\](.*)$} \
            $line -> command value head clock tail]} {
        if {![dict exists $latency $clock] || ![string is double -strict $value]} {
            fail "budget cannot be moved to the block's clock pin: $line"
        }
        set sides [lmap side [regexp -all -inline { -(?:min|max)(?= )} "$head$tail "] {string trim $side}]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        foreach side $sides {
            set arrival [dict get $latency $clock [string range $side 1 end]]
            set moved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set rest [regsub -all { -(min|max)(?= )} "$head$tail " ""]
            puts $environment "$command [format %.6f $moved] $side [string trim $rest]"
        }
    } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_timing_derate|set_(input|output)_delay) } $line]
              || [regexp {^set_case_analysis .*\[get_ports } $line]} {
        puts $environment $line
    }
}
puts $environment "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
close $environment
refuse_warnings "virtual environment" [quiet_read "virtual environment" read_sdc $out/environment_$corner.sdc]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "Views: block $corner setup [format %.3f $setup] ns, hold [format %.3f $hold] ns at the ports"
write_figures $out/block_$corner.txt

# Port figures of the block's views against the flat netlist
set flat [read_figures $out/flat_$corner.txt]
set block [read_figures $out/block_$corner.txt]
set excepted [exception_ports $sdc]
set misses 0
set summary {}
dict for {key values} $flat {
    lassign [split $key ,] direction port check
    lassign $values clock flat_slack
    if {![dict exists $block $key]} {
        fail "$corner: the block has no figure for $direction $port $check"
    }
    lassign [dict get $block $key] block_clock block_slack
    set label "$direction $port $check: flat [format_slack $flat_slack] ($clock), block [format_slack $block_slack] ($block_clock)"
    if {$port ni $excepted} {
        if {$flat_slack eq "none" && $block_slack eq "none"} continue
        if {$flat_slack eq "none" || $block_slack eq "none" || $clock ne $block_clock
            || $block_slack - $flat_slack > $tolerance || $flat_slack - $block_slack > $pessimism} {
            puts "Views: miss $corner $label"
            incr misses
        } elseif {$flat_slack - $block_slack > $tolerance} {
            puts "Views: note $corner $label, the block is pessimistic by [format %.3f [expr {$flat_slack - $block_slack}]] ns"
        }
        set group "budget $clock $direction $check"
    } else {
        puts "Views: note $corner $label, not judged: an exception names the port"
        set group "exception $clock $direction $check"
    }
    foreach {side slack} [list flat $flat_slack block $block_slack] {
        if {$slack eq "none"} continue
        if {![dict exists $summary $group $side] || $slack < [dict get $summary $group $side]} {
            dict set summary $group $side $slack
        }
    }
}

# Worst slack per clock, port kind and check, side by side
foreach group [lsort [dict keys $summary]] {
    set flat_slack [expr {[dict exists $summary $group flat] ? [dict get $summary $group flat] : "none"}]
    set block_slack [expr {[dict exists $summary $group block] ? [dict get $summary $group block] : "none"}]
    set difference [expr {$flat_slack eq "none" || $block_slack eq "none" ? "-" : [format %+.3f [expr {$block_slack - $flat_slack}]]}]
    puts "Views: table $corner $group flat [format_slack $flat_slack] block [format_slack $block_slack] difference $difference"
}
if {$misses} {
    fail "$corner: $misses port figures of the block's views are over $tolerance ns better or $pessimism ns worse than the flat netlist"
}
puts "Views: PASS block $corner, every budgeted port at most $tolerance ns better and $pessimism ns worse than the flat netlist"
