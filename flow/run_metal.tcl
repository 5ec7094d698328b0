# Metal-only ECO stage: the patch mapped onto the base's spare cells is
# wired into a copy of the routed base database. No cell is added, removed,
# resized or moved, fillers included; spares keep their names. Only the nets
# whose pins change are routed, with every other wire held (flow/eco_route.tcl).

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clock.tcl
source $flow_dir/eco.tcl
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]
set dbu [eco_dbu]

# The patch, as scripts/metal_edits.py writes it from the mapping's JSON
source $::env(METAL_EDITS)
set patch $::metal_patch
if {[dict get $patch format] ne "yelm-metal-patch 2"} {
    error "metal: $::env(METAL_EDITS) holds no metal patch"
}
if {[dict size [dict get $patch shortfall]]} {
    error "metal: the patch does not fit the spares: [dict get $patch shortfall]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
eco_read_spef $::env(STAGE_SPEF)

global_route -start_incremental
set all_insts [$block getInsts]
set base_count [llength $all_insts]
set base_states [eco_cell_states $all_insts]
set ::touched {}

foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "metal: the new net $name exists in the base"
    }
    eco_touch [odb::dbNet_create $block $name]
}

# Moves one pin from the net that the patch says it is on to another. Tie
# nets and spare cells are kept from repair in the base: the flags stay.
proc metal_move_pin {inst pin from to} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$now ne $from} {
        error "metal: [$inst getName]/$pin is on '$now', the patch says '$from'"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        eco_touch $net
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $net_kept
    }
    if {$to ne ""} {
        set target [eco_find_net $to]
        $iterm connect $target
        eco_touch $target
    }
    $inst setDoNotTouch $kept
}

set used {}
set changed_pins 0
foreach gate [dict get $patch gates] {
    set inst [eco_find_inst [dict get $gate instance]]
    if {[[$inst getMaster] getName] ne [dict get $gate master]} {
        error "metal: [$inst getName] is [[$inst getMaster] getName], the patch says [dict get $gate master]"
    }
    set output [dict get $gate output]
    set pins [dict get $gate inputs]
    dict set pins [dict get $output pin] [dict get $output net]
    # A pin that the patch lists under "was" leaves that net; an output
    # that had no net gets its new one
    set was [dict get $gate was]
    dict for {pin net} $pins {
        set from [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net && $from eq ""} continue
        metal_move_pin $inst $pin $from $net
        incr changed_pins
    }
    dict for {pin from} $was {
        if {![dict exists $pins $pin]} {
            error "metal: [$inst getName]/$pin changes but has no new net"
        }
    }
    # Every pin must now be where the patch says
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "metal: [$inst getName]/$pin is not on $net after the edits"
        }
    }
    lappend used $inst
}

set flop_lines {}
foreach flop [dict get $patch flops] {
    set inst [eco_find_inst [dict get $flop instance]]
    metal_move_pin $inst D [dict get $flop d_was] [dict get $flop d]
    incr changed_pins
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL" || [$qn getName] ne [dict get $flop qn]} {
        error "metal: [$inst getName]/QN is not on [dict get $flop qn]"
    }
    eco_touch $qn
    lappend used $inst
    # A register copy names the net whose value it holds
    set held [dict get $flop register]
    if {[dict exists $flop copy_of]} {
        set held "copy of [dict get $flop copy_of]"
    }
    lappend flop_lines [format "flop %s: spare %s, clock leaf %s" $held [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName]]
}

set moved_loads 0
foreach move [dict get $patch moves] {
    foreach load [dict get $move loads] {
        metal_move_pin [eco_find_inst [dict get $load instance]] [dict get $load pin] [dict get $move from] [dict get $move to]
        incr moved_loads
    }
}

# Nets left without pins lose their wires and go
foreach name [dict get $patch emptied_nets] {
    set net [eco_find_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "metal: the net $name still has pins"
    }
    dict unset ::touched $name
    odb::dbNet_destroy $net
}

# A net that the edits leave with a driver and no load (a tie net whose
# spares all left it, a dead cell's output) loses its driver and goes: the
# base leaves a spare's output on no net, and so does this layout
set unloaded {}
dict for {name _} $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $kept
    }
    lappend unloaded $name
}
foreach name $unloaded {
    dict unset ::touched $name
    odb::dbNet_destroy [$block findNet $name]
}

# Every touched net has one driver, and no cell has changed
dict for {name _} $::touched {
    set net [eco_find_net $name]
    set drivers [llength [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$drivers != 1 && !($drivers == 0 && $pins == 0)} {
        error "metal: the net $name has $drivers drivers after the edits"
    }
}
if {[llength [$block getInsts]] != $base_count} {
    error "metal: the number of instances changed from $base_count to [llength [$block getInsts]]"
}
eco_check_base $base_states

set route_seconds [eco_route $::touched $::env(REPORT_DIR)]
eco_extract $::env(REPORT_DIR)/metal.spef
file delete $::env(REPORT_DIR)/metal.spef
# Paths through the patch: through the used gates' outputs and the taken
# flops' data inputs, so that a base scan hop into a spare flop's scan input
# does not count
set patch_pins {}
foreach gate [dict get $patch gates] {
    lappend patch_pins [get_pins [dict get $gate instance]/[dict get [dict get $gate output] pin]]
}
foreach flop [dict get $patch flops] {
    lappend patch_pins [get_pins [dict get $flop instance]/D]
}
proc metal_worst {pins delay} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        error "metal: no timed path through the patch"
    }
    return $worst
}
set setup_slack [metal_worst $patch_pins max]
set hold_slack [metal_worst $patch_pins min]
report_checks -path_delay max -through $patch_pins -fields {cap fanout slew} -digits 1
report_checks -path_delay min -through $patch_pins -fields {cap fanout slew} -digits 1
eco_check_base $base_states

set report {}
lappend report [format "spare gates used %d" [llength [dict get $patch gates]]]
lappend report [format "spare flops used %d" [llength [dict get $patch flops]]]
lappend report [format "pins changed     %d on spares, %d loads moved" $changed_pins $moved_loads]
lappend report [format "nets removed     %d left with a driver alone: %s" [llength $unloaded] [lsort $unloaded]]
lappend report [format "nets routed      %d in %d s" [dict size $::touched] $route_seconds]
lappend report [format "route violations %d" $::eco_route_violations]
lappend report [format "patch paths      setup %.1f ps, hold %.1f ps on extracted wires" $setup_slack $hold_slack]
lappend report {*}$flop_lines
set channel [open $::env(REPORT_DIR)/edits.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

save_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat [list $::flow(tap_master)] $::flow(filler_cells)] $::env(STAGE_OUT).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
