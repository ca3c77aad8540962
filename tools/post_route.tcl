# Timing repair on the routed design

# Repair setup and hold on extracted wires and route the changes. Hold on the
# scan and SRAM inputs loses about 0.1 to 0.15 ns from global to extracted
# wires, so the margin of the earlier repairs (HOLD_SLACK_MARGIN, which this
# stage does not see) is asked for again here. The repair extracts nominal
# capacitance, and the fast corner's 12% less cost the SRAM inputs another
# 0.036 ns of hold on route_05, so 0.04 ns more is asked for. Setup is
# asked for 0.8 ns on nominal wires, which keeps the slow corner's slack at sign-off above the
# +0.687 ns of route_05 (route_07 read +0.666 ns, on an SRAM read path).
# Extract with the tech LEF's cut resistances, as sign-off does, and not with
# the tenth of them that the platform writes into the database.
# The repair works to the repair constraints, as after the tree: every
# crossing bound less the 1.2 ns setup uncertainty of shift, and data slews
# held under 0.75 ns. Nets that feed
# both a branch to SRAM inputs and other logic are kept as they are, with the
# buffers and inverters that drive them, so that hold delay cells go on the
# branches to the macros alone.
source [file join $::env(FLOW_CONFIG_DIR) corner_rc.tcl]
source [file join $::env(FLOW_CONFIG_DIR) sram_hold_branch.tcl]
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_lef_via_resistance
sram_branch_protect
set repair_args [list -hold_margin 0.14 -setup_margin 0.8 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
repair_routed_timing {*}$repair_args

# Find the register inputs that still miss the hold margin behind a kept net.
# Such an input (the scan data pin after a table's write data register, for
# one) can only be delayed on a branch of its own, so a delay cell goes right
# in front of it, and the repair routes the cells and checks the rest again.
set kept [dict create]
foreach net $::sram_branch_protected {
    dict set kept [$net getName] 1
}
set branch_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.14] {
    set pin [$end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $kept [[$iterm getNet] getName]]} continue
    puts [format "Hold branch: %s at %.3f ns behind kept net %s" [get_full_name $pin] \
        [expr {[$end slack] * 1e9}] [[$iterm getNet] getName]]
    lappend branch_pins $pin
}
sram_branch_release
if {[llength $branch_pins] > 0} {
    foreach pin $branch_pins {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -buffer_name hold_branch -net_name hold_branch
    }
    puts "Hold branch: [llength $branch_pins] delay cells added"
    sram_branch_protect
    repair_routed_timing {*}$repair_args
    sram_branch_release
}

# Check the port buffers after the last repair
source [file join $::env(FLOW_CONFIG_DIR) check_ports.tcl]
