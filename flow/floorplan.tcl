# Outline, rows and tracks, sized from the synthesized netlist

# Grid of the SRAM origins in y (dbu): {step phase}. An origin must lie on a
# row, and every signal pin centre of the master on an M4 track, or the wire
# into a pin ends half a track off it. Pin offsets come from the master for
# the orientations given; all of them must share one offset to the tracks.
proc macro_y_grid {master orientations} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set row_origin [lindex [$row getOrigin] 1]
    set row_height [[$row getSite] getHeight]
    set layer [[ord::get_db_tech] findLayer $::flow(pin_layer_horizontal)]
    set tracks [lrange [[$block findTrackGrid $layer] getGridY] 0 1]
    set track_origin [lindex $tracks 0]
    set track_step [expr {[lindex $tracks 1] - $track_origin}]

    set offsets {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach orient $orientations {
                    if {$orient in {MX R180}} { set centre [expr {[$master getHeight] - $centre}] }
                    lappend offsets [expr {($centre - $track_origin) % $track_step}]
                }
            }
        }
    }
    set offsets [lsort -integer -unique $offsets]
    if {[llength $offsets] != 1} {
        error "floorplan: the pins of [$master getName] lie at [llength $offsets] offsets to the $::flow(pin_layer_horizontal) tracks, so no origin puts them all on a track"
    }

    set gcd_a $row_height
    set gcd_b $track_step
    while {$gcd_b} { lassign [list $gcd_b [expr {$gcd_a % $gcd_b}]] gcd_a gcd_b }
    set step [expr {$row_height / $gcd_a * $track_step}]
    for {set y $row_origin} {$y < $row_origin + $step} {incr y $row_height} {
        if {($y + [lindex $offsets 0]) % $track_step == 0} {
            return [list $step [expr {$y % $step}]]
        }
    }
    error "floorplan: no row puts the pins of [$master getName] on the $::flow(pin_layer_horizontal) tracks"
}

# Macro y of the three levels of an SRAM column (north first, um), centred
# between y0 and y1 on the grid above, and the margins left north and south.
# The gap between two macros is the least step of that grid that leaves 2 um.
proc column_levels {y0 y1 sram_height grid} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $grid {expr {double($value) / $dbu}}] y_grid y_phase
    set pitch [expr {ceil(($sram_height + 2.0) / $y_grid) * $y_grid}]
    set column_height [expr {2 * $pitch + $sram_height}]
    set bottom [expr {$y_phase + round((($y0 + $y1) / 2 - $column_height / 2 - $y_phase) / $y_grid) * $y_grid}]
    set middle [expr {$bottom + $pitch}]
    set top [expr {$bottom + 2 * $pitch}]
    set gap [expr {$pitch - $sram_height}]
    set north [expr {$y1 - $top - $sram_height}]
    set south [expr {$bottom - $y0}]
    return [list $top $middle $bottom $gap $north $south]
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

# Core on the row and site grid, with the long edges running north to south.
# The outline was fixed at RTL freeze, and a netlist that no longer fills it
# to the target utilization stops the floorplan. The SRAM columns keep their
# height, so the north and south margins take what the outline leaves.
set rows $::flow(core_rows)
set sites $::flow(core_sites)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set fill [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($fill - $::flow(utilization)) > $::flow(utilization_tolerance)} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed outline, against %.0f%%" \
        [expr {100 * $fill}] [expr {100 * $::flow(utilization)}]]
}

set margin $::flow(core_margin)

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# SRAM columns on the row and track grid, with their margins
set sram_master [[ord::get_db] findMaster $::flow(sram_master)]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set ::flow(sram_y_grid) [macro_y_grid $sram_master [dict values $::flow(sram_orientations)]]
lassign [column_levels $margin [expr {$margin + $core_height}] $sram_height $::flow(sram_y_grid)] top middle bottom gap north south
if {min($north, $south) < $::flow(least_column_margin)} {
    error [format "floorplan: a core %.2f um tall leaves margins of %.2f and %.2f um beside the SRAM columns, under %.1f um" \
        $core_height $north $south $::flow(least_column_margin)]
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites, %.2f:1, %.2f%% filled), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $rows $sites [expr {$core_height / $core_width}] [expr {100 * $fill}] $die_width $die_height]
puts [format "floorplan: margins beside the SRAM columns %.2f um north and %.2f um south, %.2f um between macros, origins on a %.3f um grid at %.3f um" \
    $north $south $gap {*}[lmap value $::flow(sram_y_grid) {expr {double($value) / $dbu}}]]
