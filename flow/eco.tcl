# Functional ECO on the routed database: the patch's cells, flops and
# rewiring, their places, and the nets whose wires must go

# A spare flop serves a new register within this reach (um) of the place
# that its fan-in and fan-out ask for. Beyond it, a new scan flop is made.
set ::eco(spare_reach) 40.0

# Repair targets (ps) of the paths through the patch. Setup keeps the
# flow's margin for what the routed wires add to the estimates, and hold the
# 5 ps that timing inside the tile takes from a block's own hold.
set ::eco(setup_margin) $::flow(setup_margin)
set ::eco(hold_margin) 5.0

# Rounds of repair and route on extracted wires, while a path through the
# patch misses a margin
set ::eco(timing_rounds) 3

# Rounds of the place estimate of new cells, each cell moving to the mean of
# the pins on its nets
set ::eco(place_rounds) 40

# Passes of the held-wire route that release the held signal nets named in
# the violations that the route left, and route them again with the listed
# nets. Clock and supply nets are never released.
set ::eco(release_passes) 2

proc eco_dbu {} {
    [ord::get_db_tech] getDbUnitsPerMicron
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets that a patch name stands for. A flop's output net is replaced by the
# output net of the spare flop that takes its place.
proc eco_net {name} {
    if {[info exists ::eco_alias($name)]} {
        set name $::eco_alias($name)
    }
    eco_find_net $name
}

# Wanted places of the patch's gates and flops, as a dict of name to {x y}
# in dbu. Pins of placed base cells stay where they are; every new cell moves
# to the weighted mean of the other pins on its nets, a net of n pins
# weighing 1/(n-1), so that a wide net does not pull harder than a narrow one.
proc eco_wanted_places {cells fixed} {
    set nets_of {}
    foreach {name nets} $cells {
        dict set nets_of $name $nets
    }
    set anchors {}
    set members {}
    foreach {name nets} $cells {
        foreach net_name $nets {
            if {[dict exists $members $net_name]} continue
            set net [eco_net $net_name]
            set points {}
            set others {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {[dict exists $nets_of $inst_name]} {
                    lappend others $inst_name
                } elseif {[dict exists $fixed $inst_name]} {
                    lappend points [dict get $fixed $inst_name]
                } elseif {[$inst isPlaced]} {
                    lappend points [eco_centre $inst]
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
            dict set anchors $net_name $points
            dict set members $net_name [lsort -unique $others]
        }
    }

    # Start at the mean of the fixed pins, or of all fixed pins of the patch
    set all_x 0.0
    set all_y 0.0
    set all_count 0
    dict for {net_name points} $anchors {
        foreach point $points {
            set all_x [expr {$all_x + [lindex $point 0]}]
            set all_y [expr {$all_y + [lindex $point 1]}]
            incr all_count
        }
    }
    if {$all_count == 0} {
        error "eco: the patch touches no placed cell"
    }
    set places {}
    foreach {name nets} $cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net_name $nets {
            foreach point [dict get $anchors $net_name] {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count == 0} {
            dict set places $name [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
        } else {
            dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }

    for {set round 0} {$round < $::eco(place_rounds)} {incr round} {
        foreach {name nets} $cells {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0.0
            foreach net_name $nets {
                set points [dict get $anchors $net_name]
                foreach other [dict get $members $net_name] {
                    if {$other ne $name} { lappend points [dict get $places $other] }
                }
                if {![llength $points]} continue
                set share [expr {1.0 / [llength $points]}]
                foreach point $points {
                    set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                    set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                    set weight [expr {$weight + $share}]
                }
            }
            if {$weight > 0} {
                dict set places $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
            }
        }
    }
    return $places
}

# Leaf buffers of the tree below a clock net: buffers and inverters whose
# output clocks at least one scan flop, as a list of {inst net}
proc eco_clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set out_net [$output getNet]
            set sinks 0
            foreach load [$out_net getITerms] {
                if {[is_register_clock $load]} { incr sinks }
            }
            if {$sinks} {
                lappend leaves [list $inst $out_net]
            }
            lappend queue $out_net
        }
    }
    return $leaves
}

# Net at the top of the tree that a patch flop names: a clock port, or the
# output of a clock gate
proc eco_clock_root {port gate} {
    set block [ord::get_db_block]
    if {$gate ne ""} {
        set output [[eco_find_inst $gate] getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "eco: the clock gate $gate drives nothing"
        }
        return [$output getNet]
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no clock port $port"
    }
    return [$bterm getNet]
}

# Unused spare flops below a clock root: SDF flops named spare_* whose data
# input is still on a tie cell, with their places
proc eco_spare_flops {root} {
    set spares {}
    foreach leaf [eco_clock_leaves $root] {
        foreach load [[lindex $leaf 1] getITerms] {
            if {![is_register_clock $load]} continue
            set inst [$load getInst]
            if {![string match spare_* [$inst getName]]} continue
            set data [[$inst findITerm D] getNet]
            if {$data ne "NULL"} {
                set driver [$data getFirstOutput]
                if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
            }
            lappend spares $inst
        }
    }
    return $spares
}

# Puts a new scan flop in front of another flop of its chain: the new flop
# takes over the other's scan input and drives it from its own output.
proc eco_insert_in_chain {flop next} {
    set scan_in [$next findITerm SI]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        error "eco: [$next getName] is on no chain"
    }
    $scan_in disconnect
    [$flop findITerm SI] connect $previous
    $scan_in connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    return $previous
}

# Worst slack (ps) of the paths through the pins of the instances given,
# setup (max) or hold (min), over the loaded corners
proc eco_worst_slack {insts delay} {
    set pins {}
    foreach inst $insts {
        lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        error "eco: no timed path through the patch"
    }
    return $worst
}

# Repair of the paths through the patch alone: every other instance and
# every net that the patch leaves alone is kept from the repair, and gets
# its own flag back after it. Returns the instances that the repair adds.
proc eco_repair {patch_insts touched setup_margin hold_margin} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] [$inst isDoNotTouch]
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [$net isDoNotTouch]
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells [lmap inst $patch_insts {$inst getName}]]
    unset_dont_touch [get_nets [dict keys $touched]]

    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $names $name]} {
            lappend added $inst
        } elseif {[dict get $names $name]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $nets [$net getName]] && [dict get $nets [$net getName]]} { $net setDoNotTouch 1 }
    }
    return $added
}

# Locks every placed cell but the ones given, and returns the old statuses
proc eco_lock_others {free} {
    set statuses {}
    set names {}
    foreach inst $free {
        dict set names [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc eco_unlock {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Place, orientation and master of each instance, by name
proc eco_cell_states {insts} {
    set states {}
    foreach inst $insts {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

# Stops the stage if a cell of the base has moved, turned or changed size
proc eco_check_base {base_states} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name state} $base_states {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set now [lindex [eco_cell_states [list $inst]] 1]
        if {$now ne $state} { lappend changed "$name from $state to $now" }
    }
    if {[llength $changed]} {
        error "eco: [llength $changed] base cells moved or resized, such as [lindex $changed 0]"
    }
}

# Signal nets of the instances given
proc eco_signal_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    return $nets
}

# Route of the nets given, with every other wire of the layout held as it
# is (eco_route_held). Where the route leaves violations between a listed
# net and held signal nets, those held nets are released: their wires go, and
# the route runs again with them on the list, up to ::eco(release_passes)
# times. Returns the seconds of the detailed routes, sets
# ::eco_route_violations to the last route's count and ::eco_released to the
# released nets.
proc eco_route {nets report_dir} {
    set ::eco_released {}
    set seconds [eco_route_held $nets $report_dir]
    for {set pass 1} {$pass <= $::eco(release_passes) && $::eco_route_violations > 0} {incr pass} {
        set released [eco_violation_nets $report_dir/violations.rpt $nets]
        if {![llength $released]} break
        foreach name $released {
            dict set nets $name 1
            lappend ::eco_released $name
        }
        file copy -force $report_dir/violations.rpt $report_dir/violations_pass$pass.rpt
        puts [format "eco: route pass %d, %d violations left, %d held nets released: %s" $pass \
            $::eco_route_violations [llength $released] [join $released { }]]
        global_route -start_incremental
        incr seconds [eco_route_held $nets $report_dir]
    }
    return $seconds
}

# Held signal nets named in a violation report of the router: every net of
# a violation that is not on the list, and not a clock, supply or special net
proc eco_violation_nets {report listed} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set released {}
    foreach line [split $text \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend names $name
        }
        foreach name $names {
            if {[dict exists $listed $name]} continue
            set net [eco_find_net $name]
            if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} continue
            dict set released $name 1
        }
    }
    dict keys $released
}

# Takes the wires off the nets given, ends the incremental global route and
# routes them in detail with every other wire of the layout held as it is.
# The route runs in a session of its own from a DEF of the patched layout
# (flow/eco_route.tcl, started with the command in ECO_ROUTE_CMD), and the
# listed nets' wires come back from its DEF. Returns the route's seconds and
# sets ::eco_route_violations.
proc eco_route_held {nets report_dir} {
    set block [ord::get_db_block]
    dict for {name _} $nets {
        set wire [[eco_find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The global route runs here, where the held wires count as the use of
    # their tracks, and its guides go to the route session
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -verbose
    write_guides $report_dir/route_guides_all.txt
    eco_keep_guides $report_dir/route_guides_all.txt [dict keys $nets] $report_dir/route_guides.txt
    file delete $report_dir/route_guides_all.txt
    set route_in $report_dir/route_in.def
    set route_out $report_dir/route_out.def
    set route_nets $report_dir/route_nets.txt
    file delete -force $route_out $report_dir/route_result.txt
    write_def $route_in
    set channel [open $route_nets w]
    puts $channel [join [lsort [dict keys $nets]] \n]
    close $channel
    set ::env(ROUTE_IN) $route_in
    set ::env(ROUTE_OUT) $route_out
    set ::env(ROUTE_NETS) $route_nets
    set ::env(ROUTE_GUIDES) $report_dir/route_guides.txt
    set ::env(REPORT_DIR) $report_dir
    set script [file join [file dirname [info script]] eco_route.tcl]
    if {[catch {exec {*}$::env(ECO_ROUTE_CMD) -log $report_dir/route.log $script >@ stdout 2>@ stderr} message]} {
        error "eco: the route of [dict size $nets] nets failed ($message), see $report_dir/route.log"
    }
    set result [eco_read_pairs $report_dir/route_result.txt]
    set ::eco_route_violations [dict get $result violations]
    eco_load_wires $route_out [dict keys $nets]
    file delete $route_in
    dict get $result seconds
}

# The guides of the nets given, from a guide file of the whole design
proc eco_keep_guides {path names out} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set input [open $path]
    set output [open $out w]
    set found {}
    set keep 0
    while {[gets $input line] >= 0} {
        if {$line eq "("} {
            if {$keep} { puts $output $line }
            continue
        }
        if {$line eq ")"} {
            if {$keep} { puts $output $line }
            set keep 0
            continue
        }
        if {[llength $line] == 1 && !$keep} {
            set keep [dict exists $wanted $line]
            if {$keep} {
                dict set found $line 1
                puts $output $line
            }
            continue
        }
        if {$keep} { puts $output $line }
    }
    close $input
    close $output
    foreach name $names {
        set net [eco_find_net $name]
        if {![dict exists $found $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: the global route gave no guides for $name"
        }
    }
}

proc eco_read_pairs {path} {
    set channel [open $path]
    set pairs {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set pairs {*}$line
    }
    close $channel
    return $pairs
}

# Wires of the nets given, from the NETS section of a DEF that the router
# wrote, encoded into the loaded database as its DEF reader does. The
# entries may hold paths on one layer, points, tech vias and patches (RECT):
# anything else stops the stage.
proc eco_load_wires {def names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $def]
    set text [read $channel]
    close $channel
    set nets_start [string first "\nNETS " $text]
    if {$nets_start < 0} {
        error "eco: no NETS section in $def"
    }
    foreach name $names {
        set net [eco_find_net $name]
        set key "\n    - [eco_def_name $name] "
        set first [string first $key $text $nets_start]
        if {$first < 0} {
            error "eco: no entry of $name in $def"
        }
        set last [string first ";\n" $text $first]
        set entry [string range $text $first $last]
        set routed [string first "+ ROUTED " $entry]
        if {$routed < 0} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco: $name has no wires in $def"
            }
            continue
        }
        set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routed + 9}] end-1]]
        # Net attributes after the wiring, such as + USE, end it
        set end [lsearch -exact $tokens +]
        if {$end >= 0} {
            set tokens [lrange $tokens 0 [expr {$end - 1}]]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set i 0
        set count [llength $tokens]
        set x ""
        set y ""
        while {$i < $count} {
            set token [lindex $tokens $i]
            if {$token eq "NEW" || $i == 0} {
                if {$token eq "NEW"} { incr i }
                set layer [$tech findLayer [lindex $tokens $i]]
                if {$layer eq "NULL"} {
                    error "eco: $name: no layer [lindex $tokens $i] in $def"
                }
                $encoder newPath $layer ROUTED
                incr i
                set x ""
                set y ""
                continue
            }
            if {$token eq "("} {
                lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 3}]] px py close
                if {$close ne ")"} {
                    error "eco: $name: a point with an extension or an unknown form in $def"
                }
                if {$px ne "*"} { set x $px }
                if {$py ne "*"} { set y $py }
                $encoder addPoint $x $y
                incr i 4
                continue
            }
            if {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]] open x1 y1 x2 y2 close
                if {$open ne "(" || $close ne ")"} {
                    error "eco: $name: a patch of an unknown form in $def"
                }
                $encoder addRect $x1 $y1 $x2 $y2
                incr i 7
                continue
            }
            set via [$tech findVia $token]
            if {$via eq "NULL"} {
                error "eco: $name: $token is neither a tech via nor a known word in $def"
            }
            $encoder addTechVia $via
            incr i
        }
        $encoder end
        odb::delete_dbWireEncoder $encoder
    }
}

# A net's name as the DEF writes it: brackets of a bus bit stay, other
# special characters get a backslash
proc eco_def_name {name} {
    return $name
}

# Parasitics for the timer at every corner. The kit has one set of
# extraction rules, which serves both corners.
proc eco_read_spef {spef} {
    foreach corner $::flow(corners) {
        if {[llength $::flow(corners)] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    eco_read_spef $spef
}
