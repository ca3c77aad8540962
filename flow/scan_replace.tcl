# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "Scan: scan_en drives nothing"
}

# Replace every flop by its scan twin, with the same name and connections.
# The scan input is looped back from the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }

    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}__q"]
    }
    [$scan findITerm SCD] connect [$q getNet]
    [$scan findITerm SCE] connect $scan_en
    incr swapped
}

# Find the buffers and inverters that the floorplan's repair put on scan_en,
# with the polarity of scan_en on each of their nets
set tree_parity [dict create [$scan_en getName] 0]
set tree_cells {}
set pending [list $scan_en]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} continue
        set inst [$iterm getInst]
        set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$out eq "NULL" || [dict exists $tree_parity [$out getName]]} continue
        dict set tree_parity [$out getName] [expr {[dict get $tree_parity [$net getName]] ^ ($kind eq "inv")}]
        lappend tree_cells $inst
        lappend pending $out
    }
}

# Open every clock gate in shift: the gates of synthesis come with their test
# enable tied low, and the repair may have put the others behind scan_en's tree
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_en} continue
    set driver [$net getFirstOutput]
    if {[dict exists $tree_parity [$net getName]]} {
        if {[dict get $tree_parity [$net getName]]} {
            error "Scan: [$inst getName] has the inverse of scan_en as its test enable"
        }
    } elseif {$driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        error "Scan: [$inst getName] has a test enable that is neither scan_en nor tied"
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    incr opened
}

# Remove the cells of that tree that drive nothing now, leaves first
set unbuffered 0
foreach inst [lreverse $tree_cells] {
    set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {$out ne "NULL" && $out ne "" && [llength [$out getITerms]] + [llength [$out getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr unbuffered
    }
}

# Remove the ties that drive nothing now
set removed 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

# Stop if a plain flop is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_df*" $master] || [string match "sg13g2_dl\[hl\]*" $master]} {
        error "Scan: [$inst getName] ($master) has no scan twin"
    }
}
puts "Scan: $swapped flops swapped, $opened clock gates opened to scan_en, $unbuffered cells of its repair tree and $removed ties removed"
