# Early SRAM clock tap, a bad input for the clock report

# Hang the clock pin of u_hist2 on the root gate's output, ahead of the whole tree
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set gate [$block findInst u_clocks.u_core_gate.u_cell]
set root [[$gate findITerm GCLK] getNet]
set sram [$block findInst u_tables.u_hist2.u_macro]
if {$gate eq "NULL" || $sram eq "NULL"} {
    error "Case: no root gate or no u_hist2 in $::env(STAGE_ODB)"
}
set pin [$sram findITerm A_CLK]
$pin disconnect
$pin connect $root
puts "Case: u_hist2 A_CLK moved onto [$root getName]"
write_db $::env(CASE_ODB)
