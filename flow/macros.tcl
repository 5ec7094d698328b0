# SRAM columns: four columns of three, in two facing pairs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAM instances in bank order: sample banks 0 to 7, then coefficient banks 0 to 3
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::flow(sram_master)} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 12} {
    error "macros: found [llength $srams] instances of $::flow(sram_master), expected 12"
}
set sram_master [[ord::get_db] findMaster $::flow(sram_master)]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

set column_pins {east west east west}

# Column x from the strip shares of the free width, on the site grid. The
# DMA strip holds the keep-out clear of column 4 and its halo.
set site_width 0.054
set free_width [expr {$core_x1 - $core_x0 - 4 * $sram_width}]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set least_dma [expr {$::flow(keepout_size) - ($die_x1 - $core_x1) + $::flow(macro_halo) + 1.0}]
set shares $::flow(strip_shares)
if {[lindex $shares 4] * $free_width < $least_dma} {
    set rest [expr {1.0 - [lindex $shares 4]}]
    set scale [expr {(1.0 - $least_dma / $free_width) / $rest}]
    set shares [concat [lmap share [lrange $shares 0 3] {expr {$share * $scale}}] [expr {$least_dma / $free_width}]]
}
set x $core_x0
set column_x {}
foreach share [lrange $shares 0 3] {
    set x [expr {$x + $share * $free_width}]
    set snapped [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    lappend column_x $snapped
    set x [expr {$snapped + $sram_width}]
}
set dma_strip [expr {$core_x1 - ([lindex $column_x 3] + $sram_width)}]

# Three SRAMs in each column between the north and south margins
lassign [column_levels $core_y0 $core_y1 $sram_height $::flow(sram_y_grid)] top_y middle_y bottom_y gap north south
set level_y [list $top_y $middle_y $bottom_y]

set placed {}
for {set column 0} {$column < 4} {incr column} {
    set orient [dict get $::flow(sram_orientations) [lindex $column_pins $column]]
    for {set level 0} {$level < 3} {incr level} {
        set name [lindex $srams [expr {3 * $column + $level}]]
        # Top of the column first, so that bank order runs north to south
        set y [lindex $level_y $level]
        place_macro -macro_name $name -location [list [lindex $column_x $column] $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
        lappend placed [format "%s %s %.3f %.3f" $name $orient [lindex $column_x $column] $y]
    }
}

# The gaps between the macros of a column are closed to routing on the
# layers that the macros block. Open, they drew horizontal wires into their
# mouths at the macro corners, which overflowed there in global routing.
# The closure stands 0.1 um off both macros: an SRAM's first pin lies on its
# corner, and its wire broke spacing to a closure that met the macro.
set dbu_tech [ord::get_db_tech]
set inset 0.1
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {round([lindex $column_x $column] * $dbu)}]
    set x1 [expr {round(([lindex $column_x $column] + $sram_width) * $dbu)}]
    foreach upper [lrange $level_y 0 1] lower [lrange $level_y 1 2] {
        set y0 [expr {round(($lower + $sram_height + $inset) * $dbu)}]
        set y1 [expr {round(($upper - $inset) * $dbu)}]
        foreach layer $::flow(gap_blocked_layers) {
            odb::dbObstruction_create $block [$dbu_tech findLayer $layer] $x0 $y0 $x1 $y1
        }
    }
}

# The north and south margins beside the columns are routing channels: the
# placer keeps logic out of them (soft blockages, which the taps may share),
# so that M1 to M4 stay free of cell pins where the traffic around the
# columns turns.
set halo $::flow(macro_halo)
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {round(([lindex $column_x $column] - $halo) * $dbu)}]
    set x1 [expr {round(([lindex $column_x $column] + $sram_width + $halo) * $dbu)}]
    set south_margin [odb::dbBlockage_create $block $x0 [expr {round($core_y0 * $dbu)}] $x1 [expr {round($bottom_y * $dbu)}]]
    set north_margin [odb::dbBlockage_create $block $x0 [expr {round(($top_y + $sram_height) * $dbu)}] $x1 [expr {round($core_y1 * $dbu)}]]
    $south_margin setSoft
    $north_margin setSoft
}

puts [format "macros: columns at x %s um, gap %.2f um, margins %.2f um north and %.2f um south, DMA strip %.2f um" \
    [lmap x $column_x {format %.3f $x}] $gap $north $south $dma_strip]
foreach line $placed {
    puts "macros: $line"
}
