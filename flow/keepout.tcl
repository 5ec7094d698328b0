# Keep-out at the northeast corner for the tile's process and thermal monitor:
# no rows, no cells, and no wires on M1 to M4

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($::flow(keepout_size) * $dbu)}]
set keepout_x0 [expr {[$die xMax] - $size}]
set keepout_y0 [expr {[$die yMax] - $size}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

# Rows that reach into the keep-out end at its west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set origin [$row getOrigin]
    set sites [expr {($keepout_x0 - [lindex $origin 0]) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
}

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

puts [format "keepout: %.3f %.3f %.3f %.3f um" [expr {double($keepout_x0) / $dbu}] [expr {double($keepout_y0) / $dbu}] \
    [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}]]
