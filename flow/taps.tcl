# Tap cells. Rows are cut around the SRAMs with their halo first. The kit
# wants a tap within 30 um along each well, and short row pieces beside the
# macros can come out of tapcell without one, so those get a tap at their
# west end here.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

tapcell -distance $::flow(tap_distance) \
    -tapcell_master $::flow(tap_master) \
    -endcap_master $::flow(tap_master) \
    -halo_width_x $::flow(macro_halo) \
    -halo_width_y $::flow(macro_halo)

set tap_master [[ord::get_db] findMaster $::flow(tap_master)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set found 1; break }
        }
    }
    if {$found} continue
    set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
}
puts "taps: [llength [lsearch -all [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $tap_master}}] 1]] tap cells, $added of them in short rows"
