# Horizontal routing demand against capacity across each SRAM column, over
# the macros and in the north and south margins, from a global route.
# Run in openroad with DEMAND_DEF (the DEF of the globally routed stage),
# DEMAND_SEGMENTS (its route segments) and DEMAND_REPORT (the table written).
#
# A wire is counted where a horizontal segment crosses the vertical line
# through the middle of a column. Capacity is the number of tracks of each
# horizontal layer in the region that no supply wire, macro obstruction or
# keep-out covers on that line, before the router's own derating.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEMAND_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set horizontal {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= 7} {
        lappend horizontal [$layer getName]
    }
}

# Columns: the SRAMs grouped by x, with the span of their macros in y
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
}
if {[dict size $columns] != 4} {
    puts "route_demand: found [dict size $columns] SRAM columns, expected 4"
    exit 1
}

# Blocked spans on each layer: supply wires, obstructions of the macros and
# of the block (the keep-out)
foreach name $horizontal { set blocked($name) {} }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {[info exists blocked($name)]} {
                lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
# The SRAM's obstructions cover the whole macro on each layer they name
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || ![info exists blocked([$layer getName])]} continue
        lappend blocked([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {[info exists blocked($name)]} {
        lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free tracks of a layer on the line x between y0 and y1: the blocked spans
# that cross the line are sorted and swept against the sorted tracks
proc free_tracks {name x y0 y1} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set spans {}
    foreach box $::blocked($name) {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $by1 > $y0 - $reach && $by0 < $y1 + $reach} {
            lappend spans [list [expr {$by0 - $reach}] [expr {$by1 + $reach}]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set raw 0
    set free 0
    set next 0
    foreach y [lsort -integer [$grid getGridY]] {
        if {$y < $y0 || $y >= $y1} continue
        incr raw
        while {$next < [llength $spans] && [lindex $spans $next 1] <= $y} { incr next }
        set open 1
        for {set i $next} {$i < [llength $spans] && [lindex $spans $i 0] < $y} {incr i} {
            if {[lindex $spans $i 1] > $y} { set open 0; break }
        }
        incr free $open
    }
    list $raw $free
}

# Route segments: net name lines, then "x1 y1 layer1 x2 y2 layer2" lines
set segments {}
set channel [open $::env(DEMAND_SEGMENTS)]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer2 || $y1 != $y2 || $x1 == $x2 || $layer1 ni $horizontal} continue
    lappend segments [list $layer1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1]
}
close $channel
if {![llength $segments]} {
    puts "route_demand: no horizontal route segments in $::env(DEMAND_SEGMENTS)"
    exit 1
}

# Wires of a layer that cross the line x between y0 and y1
proc demand {crossing name y0 y1} {
    set count 0
    foreach segment $crossing {
        lassign $segment layer y
        if {$layer eq $name && $y >= $y0 && $y < $y1} { incr count }
    }
    return $count
}

# One line a region and layer, and one for the region on all layers
set lines [list [format "%-22s %-6s %8s %8s %8s %7s" region layer tracks free demand use_pct]]
set index 0
foreach x0 [lsort -integer [dict keys $columns]] {
    incr index
    set macros [dict get $columns $x0]
    set x1 [lindex $macros 0 0]
    set bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
    set top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
    set x [expr {($x0 + $x1) / 2}]
    set crossing {}
    foreach segment $segments {
        lassign $segment layer sx0 sx1 y
        if {$sx0 < $x && $sx1 > $x} { lappend crossing [list $layer $y] }
    }
    # The span over the macros also a macro at a time, south first, to show
    # where in the column the crossings sit
    set regions [list "column $index north" $top [$core yMax] "column $index macros" $bottom $top]
    set level 0
    foreach macro [lsort -integer -index 1 $macros] {
        incr level
        lappend regions "column $index sram $level" [lindex $macro 1] [lindex $macro 2]
    }
    lappend regions "column $index south" [$core yMin] $bottom
    foreach {region y0 y1} $regions {
        set total_free 0
        set total_demand 0
        foreach name $horizontal {
            lassign [free_tracks $name $x $y0 $y1] raw free
            set used [demand $crossing $name $y0 $y1]
            incr total_free $free
            incr total_demand $used
            set share [expr {$free ? 100.0 * $used / $free : ($used ? 999.9 : 0.0)}]
            lappend lines [format "%-22s %-6s %8d %8d %8d %7.1f" $region $name $raw $free $used $share]
        }
        lappend lines [format "%-22s %-6s %8s %8d %8d %7.1f" $region all "" $total_free $total_demand \
            [expr {$total_free ? 100.0 * $total_demand / $total_free : 0.0}]]
    }
}

set channel [open $::env(DEMAND_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
