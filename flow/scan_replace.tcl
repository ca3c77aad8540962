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

# Open the clock gates of synthesis in shift: their test enable comes tied low
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_en} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        error "Scan: [$inst getName] has a test enable that is neither scan_en nor tied"
    }
    $test_enable disconnect
    $test_enable connect $scan_en
    incr opened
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
puts "Scan: $swapped flops swapped, $opened clock gates opened to scan_en, $removed ties removed"
