# Spare cells for metal-only fixes, beside the logic that a functional ECO
# of the arbitration touches: the bank arbiters and the stall registers of
# the issue unit, and the bridge's bank requests

# Sites, each at the centroid of the registers whose names match its patterns
set ::spares(sites) {
    arbiter {u_issue.ma_bank_ce* u_issue.ma_bank_we* u_issue.ma_bank_wdma* u_issue.ma_dma_grant* u_issue.ma_dma_write*}
    stall {u_issue.stall_q* u_issue.waiting_q* u_issue.replay_q*}
    bridge {u_dma_bridge.dma_req_*}
}

# Gates of each site by kind, and its spare scan flops
set ::spares(gates) {
    arbiter {nand 12 nor 10 inv 8 aoi 6 oai 6 mux 2 buf 4}
    stall {nand 14 nor 10 inv 10 aoi 6 oai 8 mux 2 buf 2}
    bridge {nand 6 nor 4 inv 4 aoi 3 oai 3 mux 2 buf 2}
}
set ::spares(flops) {arbiter 4 stall 4 bridge 4}

# Masters by kind. The kit has no two-input mux cell, so the mux is an AO22
# that takes the select and its complement from a spare inverter. The flop is
# the master that the scan swap gives a plain flop.
set ::spares(masters) {
    nand NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    aoi AOI21x1_ASAP7_75t_R
    oai OAI21x1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
}

# Cluster shape: rows of this width (um), one free site between cells for
# the pin access of later wires, and a tie cell at the start of each row.
# The width lets a cluster stand in the gap between columns 2 and 3, which
# is 4.5 um wide between the macro halos.
set ::spares(row_width) 4.0
set ::spares(gap_sites) 1

# How far (um) from its site a cluster may be put, and how far the check
# allows a spare from the centroid of its site's registers on a later layout.
# The timing-driven placement moves those registers after the spares are
# placed.
set ::spares(search_radius) 30.0
set ::spares(site_distance) 25.0

# Side (um) of the square around a site whose utilization is reported
set ::spares(window) 20.0

# Centroid (dbu) of the placed registers whose names match the patterns
proc spare_site_anchor {block patterns} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1; break }
        }
        if {!$matched || ![$inst isPlaced] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "spares: no placed register matches $patterns"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Rows of the cluster: each row a list of {kind number master}, tie first
proc spare_cluster_rows {site db dbu site_width} {
    set items {}
    for {set n 0} {$n < [dict get $::spares(flops) $site]} {incr n} {
        lappend items [list flop $n]
    }
    dict for {kind count} [dict get $::spares(gates) $site] {
        for {set n 0} {$n < $count} {incr n} {
            lappend items [list $kind $n]
        }
    }
    set limit [expr {round($::spares(row_width) * $dbu)}]
    set gap [expr {$::spares(gap_sites) * $site_width}]
    set tie_master [$db findMaster [dict get $::spares(masters) tie]]
    set rows {}
    set row {}
    set used 0
    foreach item $items {
        set master [$db findMaster [dict get $::spares(masters) [lindex $item 0]]]
        if {$master eq "NULL"} {
            error "spares: no master [dict get $::spares(masters) [lindex $item 0]]"
        }
        if {[llength $row] && $used + [$master getWidth] > $limit} {
            lappend rows $row
            set row {}
        }
        if {[llength $row] == 0} {
            set row [list [list tie [llength $rows] $tie_master]]
            set used [expr {[$tie_master getWidth] + $gap}]
        }
        lappend row [list {*}$item $master]
        incr used [expr {[$master getWidth] + $gap}]
    }
    if {[llength $row]} { lappend rows $row }
    return $rows
}

# Places and connects the spare cells of every site, and writes the sites
# and their cells into the report
proc place_spares {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_net [[$block findBTerm clk_core] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set halo [expr {round($::flow(macro_halo) * $dbu)}]
    set radius [expr {round($::spares(search_radius) * $dbu)}]

    # Rows by their y: x span, orientation and site width
    set rows_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[lindex [$block getRows] 0] getSpacing]

    # Obstacles: macros with their halo, fixed cells and placement blockages
    set obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst isFixed]} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set lines {}
    dict for {site patterns} $::spares(sites) {
        lassign [spare_site_anchor $block $patterns] anchor_x anchor_y matched
        set rows [spare_cluster_rows $site $db $dbu $site_width]
        set width 0
        foreach row $rows {
            set used 0
            foreach item $row {
                incr used [expr {[[lindex $item 2] getWidth] + $::spares(gap_sites) * $site_width}]
            }
            set width [expr {max($width, $used)}]
        }
        set height [expr {[llength $rows] * $row_height}]

        # Nearest cluster origin on the row and site grid that is clear of
        # every obstacle and lies on rows along its whole width
        set near {}
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$x1 < $anchor_x - $radius - $width || $x0 > $anchor_x + $radius + $width} continue
            if {$y1 < $anchor_y - $radius - $height || $y0 > $anchor_y + $radius + $height} continue
            lappend near $obstacle
        }
        set candidates {}
        dict for {y spans} $rows_at {
            if {abs($y + $height / 2 - $anchor_y) > $radius} continue
            foreach span $spans {
                lassign $span row_x0 row_x1
                for {set x [expr {$row_x0 + max(0, ($anchor_x - $radius - $width / 2 - $row_x0) / $site_width) * $site_width}]} \
                    {$x + $width <= $row_x1 && $x + $width / 2 <= $anchor_x + $radius} {incr x $site_width} {
                    set dx [expr {$x + $width / 2 - $anchor_x}]
                    set dy [expr {$y + $height / 2 - $anchor_y}]
                    lappend candidates [list [expr {hypot($dx, $dy)}] $x $y]
                }
            }
        }
        set origin {}
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            set clear 1
            for {set r 0} {$r < [llength $rows] && $clear} {incr r} {
                set row_y [expr {$y + $r * $row_height}]
                set on_row 0
                if {[dict exists $rows_at $row_y]} {
                    foreach span [dict get $rows_at $row_y] {
                        if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} { set on_row 1; break }
                    }
                }
                if {!$on_row} { set clear 0 }
            }
            foreach obstacle $near {
                if {!$clear} break
                lassign $obstacle x0 y0 x1 y1
                if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { set clear 0 }
            }
            if {$clear} {
                set origin [list $x $y]
                break
            }
        }
        if {$origin eq ""} {
            error "spares: no clear place for the $site cluster within $::spares(search_radius) um of its site"
        }
        lassign $origin origin_x origin_y
        lappend obstacles [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + $height}]]

        # Cells, a row at a time, all inputs on the row's tie cell. Gates
        # and ties are kept from repair; flops stay free for the tree builder.
        set counts {}
        set tie_nets {}
        for {set r 0} {$r < [llength $rows]} {incr r} {
            set row_y [expr {$origin_y + $r * $row_height}]
            foreach span [dict get $rows_at $row_y] {
                if {[lindex $span 0] <= $origin_x && $origin_x + $width <= [lindex $span 1]} { set orient [lindex $span 2] }
            }
            set x $origin_x
            set tie_net ""
            foreach item [lindex $rows $r] {
                lassign $item kind number master
                set inst [odb::dbInst_create $block $master spare_${site}_$kind$number]
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                incr x [expr {[$master getWidth] + $::spares(gap_sites) * $site_width}]
                dict incr counts $kind
                if {$kind eq "tie"} {
                    set tie_net [odb::dbNet_create $block spare_${site}_low$number]
                    [$inst findITerm L] connect $tie_net
                    lappend tie_nets $tie_net
                    $inst setDoNotTouch 1
                    continue
                }
                if {$kind eq "flop"} {
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock_net
                    set output [odb::dbNet_create $block spare_${site}_flop${number}_qn]
                    [$inst findITerm QN] connect $output
                    [$inst findITerm SI] connect $output
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
                $inst setDoNotTouch 1
            }
        }
        # A dont_touch net takes no new pins, so the tie nets are held last
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        lappend lines [format "site %-8s %3d registers, centroid (%.2f, %.2f) um, cluster at (%.2f, %.2f) um, %.2f x %.2f um, %s" \
            $site $matched [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] \
            [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] \
            [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
            [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]]
    }
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Utilization of the rows in a square around each spare cluster, with the
# free row area that is left for the instances of an ECO
proc report_spare_density {report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {round($::spares(window) * $dbu / 2)}]
    set lines {}
    dict for {site patterns} $::spares(sites) {
        set x0 {}
        foreach inst [$block getInsts] {
            if {![string match spare_${site}_* [$inst getName]]} continue
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$x0 eq ""} {
            error "spares: no spare cells of the $site site"
        }
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set window [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + [overlap_area $window $box]}]
        }
        set cell_area 0.0
        set cells 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
            set area [overlap_area $window [$inst getBBox]]
            if {$area > 0} {
                set cell_area [expr {$cell_area + $area}]
                incr cells
            }
        }
        set scale [expr {double($dbu) * $dbu}]
        lappend lines [format "site %-8s %.0f x %.0f um around (%.2f, %.2f) um: %d cells, %.1f of %.1f um2 of rows used (%.1f%%), %.1f um2 free" \
            $site $::spares(window) $::spares(window) [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
            $cells [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / max($row_area, 1.0)}] \
            [expr {($row_area - $cell_area) / $scale}]]
    }
    set channel [open $report a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Overlap (dbu2) of a box {x0 y0 x1 y1} with an odb box
proc overlap_area {window box} {
    lassign $window x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    expr {double($dx) * $dy}
}
