# Abstract and netlist of the final database

source [file join [file dirname [info script]] setup.tcl]

# The northeast keep-out is left to the tile's monitor, so the abstract must
# leave M1 to M4 open there. Its obstructions are taken out of this session's
# copy of the database before the abstract is written.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x0 [expr {[$die xMax] - round($::flow(keepout_size) * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($::flow(keepout_size) * $dbu)}]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == $keepout_x0 && [$box yMin] == $keepout_y0} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} {
    error "handoff: no keep-out obstruction at the northeast corner"
}
puts "handoff: $removed keep-out obstructions left out of the abstract"

write_abstract_lef $::env(HANDOFF_OUT).lef
write_verilog -remove_cells [concat [list $::flow(tap_master)] $::flow(filler_cells)] $::env(HANDOFF_OUT).v
