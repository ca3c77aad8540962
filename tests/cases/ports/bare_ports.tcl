# Bare ports, a bad input for the port buffer check

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# A buffer, delay cell or inverter: one input, named A
proc passes {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
    return [expr {$inputs eq "A"}]
}

# Hang the first logic pin behind smp_gate's buffers on the port itself
set port_net [[$block findBTerm smp_gate] getNet]
set net $port_net
set moved ""
while {$moved eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[passes $inst]} {
            set next [[$inst findITerm [lindex [lmap x [$inst getITerms] {expr {[$x isOutputSignal] ? [[$x getMTerm] getName] : [continue]}}] 0]] getNet]
        } else {
            set moved $iterm
            break
        }
    }
    if {$moved eq "" && ($next eq "" || $next eq "NULL")} {
        error "Case: no logic behind smp_gate"
    }
    set net $next
}
$moved disconnect
$moved connect $port_net
puts "Case: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved onto smp_gate"

# Hang scan_out[0] on the net of the flop behind its buffers
set port [$block findBTerm {scan_out[0]}]
set net [$port getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && [passes [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
}
if {$driver eq "NULL"} {
    error "Case: no flop behind scan_out\[0\]"
}
$port disconnect
$port connect $net
puts "Case: scan_out\[0\] moved onto [$net getName], driven by [[$driver getInst] getName]"
write_db $::env(CASE_ODB)
