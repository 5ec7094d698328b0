# Plants two faults in a placed DEF of the 1 GHz grade for the floorplan
# check to reject under the grade's spare table: a NOR2x2 where the pending
# site has its first NAND2x2, and the whole grant site moved 40 um west.
# Run in openroad with CASE_DEF and CASE_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Kind
set gate [$block findInst spare_pending_nand0]
if {$gate eq "NULL"} { error "spares_grade_bad: no spare_pending_nand0 in $::env(CASE_DEF)" }
$gate swapMaster [[ord::get_db] findMaster NOR2x2_ASAP7_75t_R]

# Site
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_grant_* [$inst getName]]} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 40 * $dbu}] $y
    incr moved
}
if {$moved == 0} { error "spares_grade_bad: no grant spares in $::env(CASE_DEF)" }

write_def $::env(CASE_OUT)
