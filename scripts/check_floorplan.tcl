# Holds a floorplan or placed DEF of yelm_vlsu, and the layout settings, to
# the floorplan and scan targets. Run in openroad with CHECK_DEF (the DEF),
# CHECK_SETTINGS (the settings file) and CHECK_STAGE (floorplan or placed).
# On an ECO layout, CHECK_SPARES_TAKEN names the ECO stage's edits report and
# CHECK_SPARES_BASE the base DEF that the stage started from. On a metal
# layout, CHECK_SPARES_PATCH names the metal patch's description and
# CHECK_SPARES_BASE the base DEF.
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

# Flops of one chain from scan_out back to scan_in, through buffers and
# inverters, and whether scan_in was reached
proc chain_flops {block index limit} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] <= $limit} {
        if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]")} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    set reached [expr {$net ne "NULL" && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$index\]"] >= 0}]
    list $reached $flops
}

if {$stage eq "placed"} {
    result [expr {$flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $flops plain flops left"
    set lengths {}
    set chain_faults {}
    set chained {}
    set chains {}
    for {set index 0} {$index < $::flow(scan_chains)} {incr index} {
        lassign [chain_flops $block $index $scan_flops] reached order
        dict set chains $index $order
        foreach name $order {
            dict set chained $name $index
        }
        set last [lindex $order 0]
        if {!$reached} { lappend chain_faults "chain $index does not reach scan_in\[$index\]" }
        if {[regexp {(^|\.)(u_[^.]*reset[^.]*|[^.]*reset_pipe[^.]*)\.} $last]} { lappend chain_faults "chain $index ends on $last" }
        lappend lengths [llength $order]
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
    # The speed grade has a spare table of its own (CHECK_SPARES)
    if {[info exists ::env(CHECK_SPARES)]} {
        source $::env(CHECK_SPARES)
    } else {
        source [file join [file dirname [info script]] .. flow spares.tcl]
    }

    # Spares taken over by an ECO. The ECO stage's report has a line
    # "flop REGISTER: spare SPARE at ..." for each, and a flop total that the
    # lines must add up to. A taken spare counts as used under its
    # register's name, and must keep the place, the clock leaf and the chain
    # neighbours that the spare had in the base layout.
    set taken {}
    set new_flops {}
    set list_faults {}
    set base_block ""
    set base_chains {}

    # The base layout in a database of its own, and its chains
    proc read_base_layout {path} {
        global platform base_block base_chains list_faults
        set base_db [odb::dbDatabase_create]
        odb::read_lef $base_db $platform/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} {
            odb::read_lef $base_db $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        odb::read_lef $base_db $platform/lef/fakeram_256x128.lef
        if {[catch {odb::read_def [$base_db getTech] $path} chip] || $chip eq "NULL"} {
            lappend list_faults "the base DEF $path was not read"
            return
        }
        set base_block [$chip getBlock]
        set limit [llength [$base_block getInsts]]
        for {set index 0} {$index < $::flow(scan_chains)} {incr index} {
            dict set base_chains $index [lindex [chain_flops $base_block $index $limit] 1]
        }
    }

    if {[info exists ::env(CHECK_SPARES_TAKEN)]} {
        set report $::env(CHECK_SPARES_TAKEN)
        if {[catch {open $report} channel]} {
            lappend list_faults "no report $report"
        } else {
            set totals {}
            foreach line [split [read $channel] \n] {
                if {[regexp {^flops +[0-9]+ \(([0-9]+) spare, ([0-9]+) new\)$} $line -> spare_total new_total]} {
                    set totals [list $spare_total $new_total]
                } elseif {[regexp {^flop (\S+): spare (\S+) at } $line -> register spare]} {
                    if {[dict exists $taken $spare] || $register in [dict values $taken]} {
                        lappend list_faults "listed twice: $line"
                    }
                    if {![regexp {^spare_([a-z]+)_flop[0-9]+$} $spare -> site] || ![dict exists $::spares(sites) $site]} {
                        lappend list_faults "$spare is no spare flop of a site"
                    }
                    dict set taken $spare $register
                } elseif {[regexp {^flop (\S+): new } $line -> register]} {
                    lappend new_flops $register
                } elseif {[string match flop* $line]} {
                    lappend list_faults "unread line: $line"
                }
            }
            close $channel
            if {$totals eq ""} {
                lappend list_faults "$report gives no flop total"
            } elseif {$totals ne [list [dict size $taken] [llength $new_flops]]} {
                lappend list_faults "$report gives [lindex $totals 0] spare and [lindex $totals 1] new flops, and its lines [dict size $taken] and [llength $new_flops]"
            }
        }

        # The base layout in a database of its own
        if {![info exists ::env(CHECK_SPARES_BASE)]} {
            lappend list_faults "no base DEF to find the taken spares in"
        } else {
            read_base_layout $::env(CHECK_SPARES_BASE)
        }
        puts [format "info %-14s %d spare flops taken over by the ECO, %d new flops, from %s: %s" spare_taken [dict size $taken] \
            [llength $new_flops] $report [join [lmap {spare register} $taken {format "%s as %s" $spare $register}] {, }]]
    }

    # Spares taken by a metal-only patch keep their names, and the patch's
    # description lists them: each spare gate in "gates" (a base cell that
    # the ECO removed stands there with the site "freed" and is no spare),
    # and each spare flop in "flops", whatever it holds. A listed spare
    # counts as used, and keeps the place of the base layout, a flop its
    # clock leaf and chain neighbours too. A spare off the list keeps every
    # connection of the base layout.
    set patch_spares {}
    set metal [info exists ::env(CHECK_SPARES_PATCH)]
    if {$metal} {
        set description $::env(CHECK_SPARES_PATCH)
        set entries {}
        if {[catch {
            package require json
            set channel [open $description]
            set patch [json::json2dict [read $channel]]
            close $channel
        } message]} {
            lappend list_faults "$description was not read ($message)"
        } elseif {![dict exists $patch format] || [dict get $patch format] ne "yelm-metal-patch 2"} {
            lappend list_faults "$description is no metal patch description"
        } elseif {![dict exists $patch gates] || ![dict exists $patch flops]} {
            lappend list_faults "$description lists no gates or no flops"
        } elseif {[dict exists $patch shortfall] && [dict size [dict get $patch shortfall]] > 0} {
            lappend list_faults "$description has a shortfall ([dict get $patch shortfall]) and connects no spare"
        } else {
            foreach gate [dict get $patch gates] {
                if {[dict exists $gate site] && [dict get $gate site] eq "freed"} continue
                lappend entries [lmap key {instance site kind} {expr {[dict exists $gate $key] ? [dict get $gate $key] : ""}}]
            }
            foreach flop [dict get $patch flops] {
                lappend entries [list [expr {[dict exists $flop instance] ? [dict get $flop instance] : ""}] "" flop]
            }
        }
        foreach entry $entries {
            lassign $entry name site kind
            if {![regexp {^spare_([a-z]+)_([a-z]+)[0-9]+$} $name -> name_site name_kind] || ![dict exists $::spares(sites) $name_site]} {
                lappend list_faults "[expr {$name eq {} ? {an entry without an instance} : $name}], listed as taken, is no spare of a site"
            } elseif {$name_kind ne $kind || ($site ne "" && $site ne $name_site)} {
                lappend list_faults "$name is listed as a $kind spare[expr {$site eq {} ? {} : " of $site"}]"
            } elseif {[dict exists $patch_spares $name]} {
                lappend list_faults "$name is listed twice"
            } else {
                dict set patch_spares $name $kind
            }
        }

        if {[info exists ::env(CHECK_SPARES_TAKEN)]} {
            lappend list_faults "both an ECO report and a metal patch name the taken spares"
        } elseif {![info exists ::env(CHECK_SPARES_BASE)]} {
            lappend list_faults "no base DEF to hold the spares to"
        } else {
            read_base_layout $::env(CHECK_SPARES_BASE)
        }
        puts [format "info %-14s %d spare gates and %d spare flops taken by the metal patch, from %s" spare_patch \
            [llength [lsearch -all -not -exact [dict values $patch_spares] flop]] [llength [lsearch -all -exact [dict values $patch_spares] flop]] $description]
    }

    # Signal pins of an instance and their nets, "" for none
    proc pin_nets {inst} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        return $nets
    }

    # Pins whose net differs from the base instance's, but those in skip,
    # each as {pin net base_net}
    proc pin_changes {inst base_inst skip} {
        set now [pin_nets $inst]
        set changes {}
        dict for {pin before} [pin_nets $base_inst] {
            if {$pin in $skip} continue
            set after [expr {[dict exists $now $pin] ? [dict get $now $pin] : ""}]
            if {$after ne $before} { lappend changes [list $pin $after $before] }
        }
        return $changes
    }

    proc describe_changes {changes} {
        join [lmap change $changes {
            lassign $change pin after before
            format "%s on %s, in the base on %s" $pin [expr {$after eq "" ? "no net" : $after}] [expr {$before eq "" ? "no net" : $before}]
        }] {, }
    }

    # Whether a spare is held to its base instance: taken over under a
    # register's name, or listed by the metal patch
    proc against_base {name spare} {
        expr {$name ne $spare || ([dict exists $::patch_spares $spare] && $::base_block ne "" && [$::base_block findInst $spare] ne "NULL")}
    }

    # Chain (index) of a flop and the flops on either side of it, from
    # scan_out back to scan_in, with the flops in skip left out and names
    # changed as in rename
    proc chain_place {chains name skip rename} {
        dict for {index flops} $chains {
            set kept {}
            foreach flop $flops {
                if {$flop in $skip} continue
                lappend kept [expr {[dict exists $rename $flop] ? [dict get $rename $flop] : $flop}]
            }
            set at [lsearch -exact $kept $name]
            if {$at < 0} continue
            set after [expr {$at > 0 ? [lindex $kept [expr {$at - 1}]] : "scan_out\[$index\]"}]
            set before [expr {$at < [llength $kept] - 1 ? [lindex $kept [expr {$at + 1}]] : "scan_in\[$index\]"}]
            return [list $index $after $before]
        }
        return {}
    }

    # Master of the spare's kind at its site, or any scan flop for a spare flop
    proc spare_master_fits {inst site kind} {
        set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
        set planned [expr {[info procs spare_master] eq "" ? [dict get $::spares(masters) $kind] : [spare_master $site $kind]}]
        set planned [regsub {_ASAP7_75t_(R|L|SL)$} $planned {}]
        expr {$kind eq "flop" ? [string match SDF* $master] : $master eq $planned}
    }

    set short {}
    set clock_faults {}
    set chain_faults {}
    set far {}
    set moved {}
    set counted {}
    set reach {}
    set free_counts {}
    dict for {site patterns} $::spares(sites) {
        # Members: instance, kind and the spare's own name
        set found {}
        set members {}
        foreach inst [$block getInsts] {
            if {![regexp "^spare_${site}_(\[a-z\]+)\[0-9\]+\$" [$inst getName] -> kind]} continue
            if {![spare_master_fits $inst $site $kind]} {
                if {[dict exists $patch_spares [$inst getName]]} {
                    lappend list_faults "[$inst getName], listed as taken, is a [[$inst getMaster] getName]"
                }
                continue
            }
            if {[dict exists $taken [$inst getName]]} {
                lappend list_faults "[$inst getName] is listed as taken and keeps its own name"
                continue
            }
            dict incr found $kind
            lappend members [list $inst $kind [$inst getName]]
        }
        set used 0
        dict for {spare register} $taken {
            if {![regexp "^spare_${site}_(\[a-z\]+)\[0-9\]+\$" $spare -> kind]} continue
            set inst [$block findInst $register]
            if {$inst eq "NULL"} {
                lappend list_faults "$register, listed on $spare, is not in the layout"
                continue
            }
            if {![spare_master_fits $inst $site $kind]} {
                lappend list_faults "$register, listed on $spare, is a [[$inst getMaster] getName]"
                continue
            }
            if {$base_block eq "" || [$base_block findInst $spare] eq "NULL"} {
                lappend list_faults "$spare, listed for $register, is not in the base layout"
                continue
            }
            dict incr found $kind
            incr used
            lappend members [list $inst $kind $spare]
        }

        # Taken by the metal patch: a listed spare must be there and changed,
        # a flop on its D input alone, and a spare off the list unchanged. A
        # tie cell may be left on no net, because the stage removes a tie
        # net once every input on it is lifted; any other change fails.
        set patched {}
        if {$metal} {
            dict for {spare kind} $patch_spares {
                if {[string match spare_${site}_* $spare] && [$block findInst $spare] eq "NULL"} {
                    lappend list_faults "$spare, listed as taken, is not in the layout"
                }
            }
            foreach member $members {
                lassign $member inst kind spare
                set listed [dict exists $patch_spares $spare]
                if {$listed} { dict incr patched $kind }
                if {$base_block eq ""} continue
                set base_inst [$base_block findInst $spare]
                if {$base_inst eq "NULL"} {
                    lappend list_faults "$spare is not in the base layout"
                    continue
                }
                set changes [pin_changes $inst $base_inst {}]
                if {$kind eq "tie"} {
                    set changes [lsearch -all -inline -not -index 1 -exact $changes ""]
                    if {[llength $changes]} {
                        lappend list_faults "$spare has [describe_changes $changes]"
                    }
                } elseif {!$listed && [llength $changes]} {
                    lappend list_faults "$spare is not on the list and has [describe_changes $changes]"
                } elseif {$listed && [llength $changes] == 0} {
                    lappend list_faults "$spare, listed as taken, is connected as in the base"
                } elseif {$listed && $kind eq "flop"} {
                    set changes [pin_changes $inst $base_inst {D CLK}]
                    if {[llength $changes]} {
                        lappend chain_faults "$spare has [describe_changes $changes]"
                    }
                }
            }
        }

        set have_names [lmap member $members {lindex $member 2}]
        set wanted [dict merge [dict get $::spares(gates) $site] [list flop [dict get $::spares(flops) $site]]]
        set gates 0
        set gates_patched 0
        set free {}
        dict for {kind count} $wanted {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            set have_patched [expr {[dict exists $patched $kind] ? [dict get $patched $kind] : 0}]
            lappend free "$kind [expr {$have - $have_patched}] of $have"
            if {$have < $count} {
                set missing {}
                for {set n 0} {$n < $count} {incr n} {
                    if {"spare_${site}_$kind$n" ni $have_names} { lappend missing spare_${site}_$kind$n }
                }
                lappend short "$site $kind $have of $count (missing [join $missing {, }])"
            }
            if {$kind ne "flop"} {
                incr gates $have
                incr gates_patched $have_patched
            }
        }
        lappend counted "$site $gates gates [expr {[dict exists $found flop] ? [dict get $found flop] : 0}] flops[expr {$used ? " ($used taken over)" : ""}][expr {$metal ? " ($gates_patched gates and [expr {[dict exists $patched flop] ? [dict get $patched flop] : 0}] flops taken by the patch)" : ""}]"
        if {$metal} {
            lappend free_counts [format "info %-14s %s %s" spare_free $site [join $free {, }]]
        }

        # Clock: up the leaf net through buffers, inverters and clock gates
        foreach member $members {
            lassign $member inst kind spare
            if {$kind ne "flop"} continue
            set name [$inst getName]
            set label [expr {$name eq $spare ? $name : "$name ($spare)"}]
            set base_label [expr {$name eq $spare ? "in the base" : "the spare"}]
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
                lappend clock_faults "$label on [expr {$port eq {} ? {no clock port} : $port}]"
            } elseif {$others == 0} {
                lappend clock_faults "$label alone on its leaf"
            }
            if {[against_base $name $spare]} {
                set base_leaf [[[$base_block findInst $spare] findITerm CLK] getNet]
                set leaf_name [expr {$leaf eq "NULL" ? "no net" : [$leaf getName]}]
                set base_leaf_name [expr {$base_leaf eq "NULL" ? "no net" : [$base_leaf getName]}]
                if {$leaf_name ne $base_leaf_name} {
                    lappend clock_faults "$label on $leaf_name, $base_label on $base_leaf_name"
                }
            }

            # Chain: a taken spare between the same flops as the spare,
            # leaving out the ECO's new flops
            if {![dict exists $chained $name]} {
                lappend chain_faults "$label on no chain"
            } elseif {[against_base $name $spare]} {
                set now [chain_place $chains $name $new_flops {}]
                set before [chain_place $base_chains $name {} $taken]
                if {$now ne $before} {
                    lappend chain_faults "$label in chain [lindex $now 0] between [lindex $now 1] and [lindex $now 2], $base_label [expr {$before eq {} ? {on no chain} : "in chain [lindex $before 0] between [lindex $before 1] and [lindex $before 2]"}]"
                }
            }
        }

        # Place: the registers' centroid in this layout, and a taken spare
        # where the spare was
        foreach member $members {
            lassign $member inst kind spare
            if {![against_base [$inst getName] $spare]} continue
            set base_inst [$base_block findInst $spare]
            if {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
                lappend moved [format "%s at (%.3f, %.3f) %s, %s at (%.3f, %.3f) %s" \
                    [expr {[$inst getName] eq $spare ? $spare : "[$inst getName] ($spare)"}] \
                    {*}[lmap value [$inst getLocation] {um $value}] [$inst getOrient] \
                    [expr {[$inst getName] eq $spare ? "in the base" : "the spare"}] \
                    {*}[lmap value [$base_inst getLocation] {um $value}] [$base_inst getOrient]]
            }
        }
        if {[catch {spare_site_anchor $block $patterns} anchor]} {
            lappend far "$site has no registers to be placed beside"
            continue
        }
        lassign $anchor anchor_x anchor_y
        set worst 0.0
        foreach member $members {
            lassign $member inst kind spare
            set box [$inst getBBox]
            set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $anchor_x, ([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]]
            set worst [expr {max($worst, $distance)}]
            if {$distance > $::spares(site_distance)} {
                lappend far [format "%s %.1f um" [expr {[$inst getName] eq $spare ? $spare : "[$inst getName] ($spare)"}] $distance]
            }
        }
        lappend reach [format "%s %.1f um" $site $worst]
    }
    set listed [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? ", [llength $list_faults] faults in the taken list [lrange $list_faults 0 3]" : ""}]
    if {$metal} {
        puts [join $free_counts \n]
        set listed ", [llength $list_faults] faults in the patch's list of taken spares [lrange $list_faults 0 3]"
    }
    result [expr {[llength $short] == 0 && [llength $list_faults] == 0}] spare_counts \
        "[join $counted {, }], [llength $short] kinds short [lrange $short 0 5]$listed"
    result [expr {[llength $clock_faults] == 0}] spare_clocks "[llength $clock_faults] spare flops off a clk_core leaf or their spare's leaf [lrange $clock_faults 0 3]"
    result [expr {[llength $chain_faults] == 0}] spare_chains "[llength $chain_faults] spare flops on no chain or off their spare's place in it [lrange $chain_faults 0 3]"
    set places [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? ", [llength $moved] taken over off their spare's place [lrange $moved 0 3]" : ""}]
    if {$metal} {
        set places ", [llength $moved] taken by the patch off their base place [lrange $moved 0 3]"
    }
    result [expr {[llength $far] == 0 && [llength $moved] == 0}] spare_places \
        "farthest from the site's register centroid: [join $reach {, }] (at most $::spares(site_distance)), [llength $far] beyond [lrange $far 0 3]$places"
}

puts [expr {$failures ? "check_floorplan: $failures items failed" : "check_floorplan: all items passed"}]
exit [expr {$failures ? 1 : 0}]
