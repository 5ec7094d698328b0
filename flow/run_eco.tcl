# ECO stage: the functional patch on a copy of the routed base database,
# new cells placed with every other cell locked, and an incremental route of
# the nets that the patch touches

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clock.tcl
source $flow_dir/eco.tcl
source $::env(ECO_EDITS)
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [eco_dbu]

# Timing of the base on its extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
eco_read_spef $::env(STAGE_SPEF)

remove_fillers
global_route -start_incremental
set base_states [eco_cell_states [$block getInsts]]

# Nets whose pins change lose their wires before the route
set ::touched {}

# New nets, and the base loads that move onto them
foreach name $::eco(new_nets) {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the new net $name exists in the base"
    }
    eco_touch [odb::dbNet_create $block $name]
}
set moved_pins 0
foreach move $::eco(rewire) {
    lassign $move base_name new_name loads
    set base_net [eco_find_net $base_name]
    set new_net [eco_find_net $new_name]
    eco_touch $base_net
    foreach load $loads {
        lassign $load inst_name pin
        if {$inst_name eq ""} {
            set term [$block findBTerm $pin]
        } else {
            set term [[eco_find_inst $inst_name] findITerm $pin]
        }
        if {$term eq "NULL" || [$term getNet] ne $base_net} {
            error "eco: $inst_name/$pin is not a load of $base_name"
        }
        $term disconnect
        $term connect $new_net
        incr moved_pins
    }
}

# Dead cells: every output may drive only other dead cells
set dead {}
foreach name $::eco(remove_cells) {
    dict set dead $name [eco_find_inst $name]
}
dict for {name inst} $dead {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        eco_touch $net
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {![dict exists $dead [[$load getInst] getName]]} {
                error "eco: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            error "eco: $name still drives a port on [$net getName]"
        }
    }
}
dict for {name inst} $dead {
    odb::dbInst_destroy $inst
}
set removed [dict size $dead]
foreach name $::eco(remove_nets) {
    set net [eco_find_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: the net $name still has pins"
    }
    dict unset ::touched $name
    odb::dbNet_destroy $net
}

# Wanted places of the new gates and flops
set cell_nets {}
foreach cell $::eco(new_cells) {
    lassign $cell name master pins
    lappend cell_nets $name [lsort -unique [dict values $pins]]
}
foreach flop $::eco(new_flops) {
    lassign $flop name master data output
    lappend cell_nets $name [list $data $output]
}
set places [eco_wanted_places $cell_nets {}]

# Flops: a spare flop of the same clock within reach takes the register, and
# keeps its clock leaf and its place in the chain. Otherwise a new scan flop
# hangs on the nearest leaf buffer and goes into the chain in front of a
# flop of that leaf.
set fixed {}
set flop_lines {}
foreach flop $::eco(new_flops) {
    lassign $flop name master data output port gate
    set want [dict get $places $name]
    set root [eco_clock_root $port $gate]
    set best ""
    foreach spare [eco_spare_flops $root] {
        set distance [eco_distance $want [eco_centre $spare]]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $spare $distance] }
    }
    if {$best ne "" && [lindex $best 1] <= $::eco(spare_reach) * $dbu} {
        set spare [lindex $best 0]
        set spare_name [$spare getName]
        # The spare's tie net is kept from repair, and keeps that flag
        set tie_net [[$spare findITerm D] getNet]
        if {$tie_net ne "NULL"} {
            eco_touch $tie_net
            set kept [$tie_net isDoNotTouch]
            $tie_net setDoNotTouch 0
            [$spare findITerm D] disconnect
            $tie_net setDoNotTouch $kept
        }
        [$spare findITerm D] connect [eco_net $data]
        eco_touch [eco_net $data]

        # The register's output net gives its pins to the spare's output,
        # which also carries the chain
        set spare_output [[$spare findITerm QN] getNet]
        set patch_output [eco_net $output]
        foreach iterm [$patch_output getITerms] {
            $iterm disconnect
            $iterm connect $spare_output
        }
        odb::dbNet_destroy $patch_output
        dict unset ::touched $output
        set ::eco_alias($output) [$spare_output getName]
        eco_touch $spare_output
        $spare rename $name
        dict set fixed $name [eco_centre $spare]
        lappend flop_lines [format "flop %s: spare %s at %.1f um from its wanted place, clock leaf %s" $name $spare_name \
            [expr {double([lindex $best 1]) / $dbu}] [[[$spare findITerm CLK] getNet] getName]]
        continue
    }

    set leaf ""
    foreach candidate [eco_clock_leaves $root] {
        set distance [eco_distance $want [eco_centre [lindex $candidate 0]]]
        if {$leaf eq "" || $distance < [lindex $leaf 2]} { set leaf [list {*}$candidate $distance] }
    }
    if {$leaf eq ""} {
        error "eco: no clock leaf below [$root getName] for $name"
    }
    lassign $leaf leaf_inst leaf_net
    set next ""
    foreach load [$leaf_net getITerms] {
        if {![is_register_clock $load] || [[[$load getInst] findITerm SI] getNet] eq "NULL"} continue
        set distance [eco_distance $want [eco_centre [$load getInst]]]
        if {$next eq "" || $distance < [lindex $next 1]} { set next [list [$load getInst] $distance] }
    }
    if {$next eq ""} {
        error "eco: the leaf [$leaf_inst getName] clocks no chained flop"
    }
    set next [lindex $next 0]
    set scan_master [$db findMaster $master]
    if {$scan_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    [$inst findITerm D] connect [eco_net $data]
    [$inst findITerm QN] connect [eco_net $output]
    [$inst findITerm CLK] connect $leaf_net
    eco_touch [eco_net $data]
    eco_touch [eco_net $output]
    eco_touch $leaf_net
    eco_touch [eco_insert_in_chain $inst $next]
    eco_touch [[$inst findITerm SE] getNet]
    lappend flop_lines [format "flop %s: new %s on clock leaf %s (%s), in the chain ahead of %s" $name $master \
        [$leaf_net getName] [$leaf_inst getName] [$next getName]]
}

# Gates, at places asked again with the spare flops where they are
set new_insts {}
set gate_nets {}
foreach {name nets} $cell_nets {
    if {![dict exists $fixed $name]} { lappend gate_nets $name $nets }
}
set places [eco_wanted_places $gate_nets $fixed]
foreach cell $::eco(new_cells) {
    lassign $cell name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the new cell $name exists in the base"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        set net [eco_net $net_name]
        $iterm connect $net
        eco_touch $net
    }
    lappend new_insts $inst
}
foreach flop $::eco(new_flops) {
    set inst [$block findInst [lindex $flop 0]]
    if {![dict exists $fixed [lindex $flop 0]]} { lappend new_insts $inst }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Every net of the patch has one driver
dict for {name _} $::touched {
    set net [eco_find_net $name]
    set drivers [llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers != 1} {
        error "eco: the net $name has $drivers drivers after the edits"
    }
}

# Every base cell stays locked while the new cells are placed and repaired
set patch_insts $new_insts
foreach name [dict keys $fixed] {
    lappend patch_insts [$block findInst $name]
}
set statuses [eco_lock_others $new_insts]
detailed_placement

# Paths through the patch, on estimates for its new nets and extracted wires
# elsewhere. Where one misses, the repair works on the patch alone.
set timing_lines {}
# Each line is also told as it comes
proc eco_tell {line} {
    lappend ::timing_lines $line
    puts "eco: $line"
}
set setup_slack [eco_worst_slack $patch_insts max]
set hold_slack [eco_worst_slack $patch_insts min]
eco_tell [format "patch paths      setup %.1f ps, hold %.1f ps on estimates" $setup_slack $hold_slack]
if {$setup_slack < $::eco(setup_margin) || $hold_slack < $::eco(hold_margin)} {
    set repaired [eco_repair $patch_insts $::touched $::eco(setup_margin) $::eco(hold_margin)]
    lappend new_insts {*}$repaired
    lappend patch_insts {*}$repaired
    detailed_placement
    eco_tell [format "patch repair     %d cells added, setup %.1f ps, hold %.1f ps on estimates" [llength $repaired] \
        [eco_worst_slack $patch_insts max] [eco_worst_slack $patch_insts min]]
}
eco_unlock $statuses
check_placement -verbose
eco_check_base $base_states

dict for {name _} [eco_signal_nets $new_insts] {
    dict set ::touched $name 1
}
set route_seconds [eco_route $::touched $::env(REPORT_DIR)]
eco_tell [format "detailed route   %d s, %d nets" $route_seconds [dict size $::touched]]

# Repair on the extracted wires, a round at a time, until the patch's paths
# keep the margins that the repair aims at. The repair takes the
# wires off the nets whose cells it changes, and the nets of the cells that
# the placer moves are routed again with them.
for {set round 1} {$round <= $::eco(timing_rounds)} {incr round} {
    eco_extract $::env(REPORT_DIR)/round.spef
    set setup_slack [eco_worst_slack $patch_insts max]
    set hold_slack [eco_worst_slack $patch_insts min]
    eco_tell [format "round %d          setup %.1f ps, hold %.1f ps on extracted wires" $round $setup_slack $hold_slack]
    report_checks -path_delay max -fields {cap fanout} -digits 1
    if {$setup_slack >= $::eco(setup_margin) && $hold_slack >= $::eco(hold_margin)} break
    if {$round == $::eco(timing_rounds)} break

    global_route -start_incremental
    set before [eco_cell_states $patch_insts]
    set statuses [eco_lock_others $patch_insts]
    set repaired [eco_repair $patch_insts [eco_signal_nets $patch_insts] $::eco(setup_margin) $::eco(hold_margin)]
    lappend patch_insts {*}$repaired
    detailed_placement
    eco_unlock $statuses
    check_placement -verbose
    eco_check_base $base_states

    set changed $repaired
    foreach inst $patch_insts {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [lindex [eco_cell_states [list $inst]] 1]} {
            lappend changed $inst
        }
    }
    set nets [eco_signal_nets $changed]
    set route_seconds [eco_route $nets $::env(REPORT_DIR)]
    eco_tell [format "round %d repair   %d cells added, %d changed, detailed route %d s, %d nets" $round \
        [llength $repaired] [expr {[llength $changed] - [llength $repaired]}] $route_seconds [dict size $nets]]
}
set violations $::eco_route_violations

filler_placement $::flow(filler_cells)
global_connect
check_placement -verbose

set report {}
lappend report [format "gates added      %d" [llength $::eco(new_cells)]]
lappend report [format "flops            %d (%d spare, %d new)" [llength $::eco(new_flops)] [dict size $fixed] \
    [expr {[llength $::eco(new_flops)] - [dict size $fixed]}]]
lappend report [format "repair cells     %d" [expr {[llength $patch_insts] - [llength $::eco(new_cells)] - [llength $::eco(new_flops)]}]]
lappend report [format "loads rewired    %d on %d nets" $moved_pins [llength $::eco(rewire)]]
lappend report [format "cells removed    %d" $removed]
lappend report [format "route violations %d" $violations]
lappend report {*}$flop_lines {*}$timing_lines
set channel [open $::env(REPORT_DIR)/edits.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

save_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat [list $::flow(tap_master)] $::flow(filler_cells)] $::env(STAGE_OUT).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
