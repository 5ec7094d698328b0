# Holds a floorplan or placed DEF of yelm_vlsu, and the layout settings, to
# the floorplan and scan targets. Run in openroad with CHECK_DEF (the DEF),
# CHECK_SETTINGS (the settings file) and CHECK_STAGE (floorplan or placed).
# Every failed item prints a FAIL line, and the exit status is 1 if any did.

set utilization_tolerance 1.0
set aspect_tolerance 0.1
set failures 0

proc result {ok item text} {
    global failures
    puts [format "%s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} { incr failures }
}

source $::env(CHECK_SETTINGS)
set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization: standard cells and macros over the core, taps and fillers aside
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFF* [$master getName]]} { incr flops }
    if {[string match SDF* [$master getName]]} { incr scan_flops }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    set target [expr {100.0 * $::flow(utilization)}]
    result [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization \
        [format "%.2f%% (target %.0f%% within %.1f points)" $utilization $target $utilization_tolerance]
} else {
    puts [format "info %-14s %.2f%% after scan and repair (not held to the target)" utilization $utilization]
}

# Outline: long edges west and east
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect - $::flow(aspect)) <= $aspect_tolerance}] outline \
    [format "core %.3f x %.3f um, %.2f:1 (about %.1f:1 within %.1f)" $core_width $core_height $aspect $::flow(aspect) $aspect_tolerance]

# Keep-out: 30 x 30 um at the northeast corner of the die
set size [expr {round($::flow(keepout_size) * $dbu)}]
set keepout_x [expr {[$die xMax] - $size}]
set keepout_y [expr {[$die yMax] - $size}]
proc in_keepout {box} {
    expr {[$box xMax] > $::keepout_x && [$box yMax] > $::keepout_y}
}
set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} { lappend inside [$inst getName] }
}
result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances overlap it [lrange $inside 0 4]"
set rows_in 0
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]]} { incr rows_in }
}
result [expr {$rows_in == 0}] keepout_rows "$rows_in rows reach into it"
set blocked {}
foreach layer {M1 M2 M3 M4} {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y
            && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked $layer
            break
        }
    }
}
result [expr {[llength $blocked] == 4}] keepout_metal "routing obstructions cover it on [join $blocked {, }] (M1 to M4 needed)"
set supply_in 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > 4} continue
            if {[in_keepout $box]} { incr supply_in }
        }
    }
}
result [expr {$supply_in == 0}] keepout_grid "$supply_in supply wires on M1 to M4 inside it"

# Pin sides: core_* west, dma_* east, clocks and scan south
set wrong {}
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    switch -glob -- $name {
        core_* { set side west }
        dma_* { set side east }
        clk_* - scan_* { set side south }
        default { set side none }
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
        if {$at ne $side} { lappend wrong "$name ($at, planned $side)" }
        if {[in_keepout $box]} { lappend wrong "$name (in the keep-out)" }
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend wrong "$name (above M7)" }
        }
    }
    incr counted
}
result [expr {$counted > 0 && [llength $wrong] == 0}] pin_sides "$counted ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Macros: pins toward the channels, and only orientations that keep the pins
# on a long side. Columns are found by x; columns 1 and 3 face east and
# columns 2 and 4 face west, so that the pairs face each other.
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend pin_x $x }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set facing [expr {$mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    lappend columns [list [$box xMin] [$inst getName] [$inst getOrient] $facing]
}
set columns [lsort -integer -index 0 $columns]
set faults {}
set xs [lsort -integer -unique [lmap entry $columns {lindex $entry 0}]]
if {[llength $macros] != 12 || [llength $xs] != 4} {
    lappend faults "[llength $macros] SRAMs in [llength $xs] columns (12 in 4 planned)"
}
foreach entry $columns {
    lassign $entry x name orient facing
    set column [lsearch $xs $x]
    set wanted [lindex {east west east west} $column]
    if {$orient ni {R0 MY MX R180}} { lappend faults "$name turned $orient" }
    if {$facing ne $wanted} { lappend faults "$name in column [expr {$column + 1}] faces $facing" }
}
result [expr {[llength $faults] == 0}] macros "[llength $macros] SRAMs, [llength $faults] faults [lrange $faults 0 4]"

# Macro pins on the tracks: every signal pin centre of a macro on the pin
# layer lies on one of that layer's tracks, or the wire into it ends off the
# track and too close to the next pin
set pin_layer [$tech findLayer $::flow(pin_layer_horizontal)]
set track_grid [$block findTrackGrid $pin_layer]
set tracks [expr {$track_grid eq "NULL" ? {} : [$track_grid getGridY]}]
set off_track {}
set pins_held 0
if {[llength $tracks] >= 2} {
    set track_origin [lindex $tracks 0]
    set track_step [expr {[lindex $tracks 1] - $track_origin}]
    set track_last [lindex $tracks end]
    foreach inst $macros {
        set master [$inst getMaster]
        set orient [$inst getOrient]
        set y0 [lindex [$inst getLocation] 1]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $pin_layer} continue
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    switch -- $orient {
                        R0 - MY { set y [expr {$y0 + $centre}] }
                        MX - R180 { set y [expr {$y0 + [$master getHeight] - $centre}] }
                        default { set y "" }
                    }
                    incr pins_held
                    if {$y eq "" || ($y - $track_origin) % $track_step != 0 || $y < $track_origin || $y > $track_last} {
                        dict incr off_track "[$inst getName] ($orient)"
                    }
                }
            }
        }
    }
    result [expr {$pins_held > 0 && [llength $off_track] == 0}] macro_pins \
        "$pins_held $::flow(pin_layer_horizontal) pins of [llength $macros] macros, [tcl::mathop::+ 0 {*}[dict values $off_track]] off the tracks at [format %.3f [um $track_origin]] + k * [format %.3f [um $track_step]] um [lrange [lmap {name count} $off_track {format "%s: %d" $name $count}] 0 3]"
} else {
    result 0 macro_pins "the DEF has no $::flow(pin_layer_horizontal) tracks in y to hold the macro pins to"
}

# Routing layers of the flow: signals on M1 to M7
set low [[$tech findLayer $::flow(min_routing_layer)] getRoutingLevel]
set high [[$tech findLayer $::flow(max_routing_layer)] getRoutingLevel]
result [expr {$low >= 1 && $high <= 7}] routing_layers "$::flow(min_routing_layer) to $::flow(max_routing_layer) (M1 to M7 allowed)"

# Scan: every flop swapped, and after placement sixteen stitched chains
if {$stage eq "placed"} {
    result [expr {$flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $flops plain flops left"
    set lengths {}
    set chain_faults {}
    set chained {}
    for {set index 0} {$index < $::flow(scan_chains)} {incr index} {
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL" && $length <= $scan_flops} {
            if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]")} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {$last eq ""} { set last [$inst getName] }
                dict set chained [$inst getName] $index
                incr length
                set net [[$inst findITerm SI] getNet]
            } else {
                set net [[$inst findITerm A] getNet]
            }
        }
        set reached [expr {$net ne "NULL" && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$index\]"] >= 0}]
        if {!$reached} { lappend chain_faults "chain $index does not reach scan_in\[$index\]" }
        if {[regexp {(^|\.)(u_[^.]*reset[^.]*|[^.]*reset_pipe[^.]*)\.} $last]} { lappend chain_faults "chain $index ends on $last" }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    result [expr {[llength $chain_faults] == 0 && $total == $scan_flops}] scan_chains \
        "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total of $scan_flops stitched [lrange $chain_faults 0 3]"
}

# ECO spare cells of each site: gates by kind and flops at least as many
# as the flow places, every spare flop clocked from clk_core on a leaf that
# also clocks other registers and stitched into a chain, and every spare
# within reach of the centroid of its site's registers
if {$stage eq "placed"} {
    source [file join [file dirname [info script]] .. flow spares.tcl]
    set short {}
    set clock_faults {}
    set chain_faults {}
    set far {}
    set counted {}
    set reach {}
    dict for {site patterns} $::spares(sites) {
        set found {}
        set members {}
        foreach inst [$block getInsts] {
            if {![regexp "^spare_${site}_(\[a-z\]+)\[0-9\]+\$" [$inst getName] -> kind]} continue
            set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
            set planned [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $::spares(masters) $kind] {}]
            if {$kind eq "flop" ? ![string match SDF* $master] : $master ne $planned} continue
            dict incr found $kind
            lappend members $inst
        }
        set wanted [dict merge [dict get $::spares(gates) $site] [list flop [dict get $::spares(flops) $site]]]
        set gates 0
        dict for {kind count} $wanted {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            if {$have < $count} { lappend short "$site $kind $have of $count" }
            if {$kind ne "flop"} { incr gates $have }
        }
        lappend counted "$site $gates gates [expr {[dict exists $found flop] ? [dict get $found flop] : 0}] flops"

        # Clock: up the leaf net through buffers, inverters and clock gates
        foreach inst $members {
            if {![string match spare_${site}_flop* [$inst getName]]} continue
            set name [$inst getName]
            set leaf [[$inst findITerm CLK] getNet]
            set others 0
            if {$leaf ne "NULL"} {
                foreach iterm [$leaf getITerms] {
                    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} { incr others }
                }
            }
            set net $leaf
            set port ""
            for {set depth 0} {$depth < 32 && $net ne "NULL" && $port eq ""} {incr depth} {
                foreach bterm [$net getBTerms] { set port [$bterm getName] }
                if {$port ne ""} break
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver $iterm }
                }
                if {$driver eq ""} break
                set cell [$driver getInst]
                set input [$cell findITerm CLK]
                if {$input eq "NULL"} { set input [$cell findITerm A] }
                if {$input eq "NULL"} break
                set net [$input getNet]
            }
            if {$port ne "clk_core"} {
                lappend clock_faults "$name on [expr {$port eq {} ? {no clock port} : $port}]"
            } elseif {$others == 0} {
                lappend clock_faults "$name alone on its leaf"
            }
            if {![dict exists $chained $name]} { lappend chain_faults "$name on no chain" }
        }

        # Place: the registers' centroid in this layout
        if {[catch {spare_site_anchor $block $patterns} anchor]} {
            lappend far "$site has no registers to be placed beside"
            continue
        }
        lassign $anchor anchor_x anchor_y
        set worst 0.0
        foreach inst $members {
            set box [$inst getBBox]
            set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $anchor_x, ([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]]
            set worst [expr {max($worst, $distance)}]
            if {$distance > $::spares(site_distance)} {
                lappend far [format "%s %.1f um" [$inst getName] $distance]
            }
        }
        lappend reach [format "%s %.1f um" $site $worst]
    }
    result [expr {[llength $short] == 0}] spare_counts "[join $counted {, }], [llength $short] kinds short [lrange $short 0 5]"
    result [expr {[llength $clock_faults] == 0}] spare_clocks "[llength $clock_faults] spare flops off a clk_core leaf [lrange $clock_faults 0 3]"
    result [expr {[llength $chain_faults] == 0}] spare_chains "[llength $chain_faults] spare flops on no chain [lrange $chain_faults 0 3]"
    result [expr {[llength $far] == 0}] spare_places "farthest from the site's register centroid: [join $reach {, }] (at most $::spares(site_distance)), [llength $far] beyond [lrange $far 0 3]"
}

puts [expr {$failures ? "check_floorplan: $failures items failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
