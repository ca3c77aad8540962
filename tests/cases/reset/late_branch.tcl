# Late reset branch, a bad input for the reset report

# Put four delay cells in front of the reset pin of one sample register
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set target ""
foreach inst [$block getInsts] {
    if {[string match {u_frontend.in_data*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set target [$inst findITerm RESET_B]
        break
    }
}
if {$target eq ""} {
    error "Case: no sample input register in $::env(STAGE_ODB)"
}
set net [$target getNet]
$net setDoNotTouch 0
lassign [$target getAvgXY] found x y
for {set index 0} {$index < 4} {incr index} {
    set delay [odb::dbInst_create $block $master case_reset_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set next [odb::dbNet_create $block case_reset_delay_net_$index]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $next
    set net $next
}
$target disconnect
$target connect $net
puts "Case: four delay cells in front of [[$target getInst] getName]/RESET_B"
write_db $::env(CASE_ODB)
