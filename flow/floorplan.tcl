# Outline, rows and tracks, sized from the synthesized netlist

# Macro y of the three levels of an SRAM column (north first) and the
# smallest gap between them, for a core from y0 to y1. The margins stay at
# least as wide as set. Macros sit on a 2.16 um grid, which meets both the
# rows (0.27 um) and the M4 tracks (0.048 um) that the SRAM pins lie on.
proc column_levels {y0 y1 sram_height} {
    set y_grid 2.16
    set top [expr {floor(($y1 - $::flow(column_margin) - $sram_height) / $y_grid) * $y_grid}]
    set bottom [expr {ceil(($y0 + $::flow(column_margin)) / $y_grid) * $y_grid}]
    set middle [expr {round(($top + $bottom) / 2 / $y_grid) * $y_grid}]
    set gap [expr {min($top - $middle, $middle - $bottom) - $sram_height}]
    return [list $top $middle $bottom $gap]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "asap7sc7p5t"} { set site $candidate }
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Standard cells and macros of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization and aspect, on the row and site grid.
# The long edges run north to south.
set core_area [expr {($cell_area + $macro_area) / $::flow(utilization)}]
set core_height [expr {sqrt($core_area * $::flow(aspect))}]
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]

# The SRAM columns set a least height: three macros with gaps of at least
# 2 um between the north and south margins, on the macro grid of macros.tcl
set sram_master [[ord::get_db] findMaster $::flow(sram_master)]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set margin $::flow(core_margin)
while {[lindex [column_levels $margin [expr {$margin + $core_height}] $sram_height] 3] < 2.0} {
    incr rows
    set core_height [expr {$rows * $row_height}]
}
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $rows $sites $die_width $die_height]
