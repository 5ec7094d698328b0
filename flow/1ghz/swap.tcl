# Threshold swaps for setup on the routed layout of the 1 GHz grade. A cell
# of the regular or low flavour on a path below the target slack takes the
# super-low flavour of the same cell, which has the same footprint and pins,
# so that no placement or wire changes. Registers, latches, clock gates, tie
# cells and the cells of the clock trees keep their masters. The settings are
# kept here rather than in settings.tcl, which every stage reads, so that a
# change to them builds this stage again and not the stages before it.

# Paths below the target slack (ps) at SS on the extracted wires are taken,
# in at most this many rounds. On the first pass with the grade's spare
# sites the flow's final timing read the rotator path from
# u_ld0_rotate.rt_offset[3] to u_egress.core_ld0_rdata[448] at -3.0 ps,
# through five AO32x1, AO21x1 and AO332x1 cells of the regular flavour
# driving up to 14 fF with slews up to 223 ps, and three more paths lay
# below 20 ps. The target keeps 20 ps, since the hand-off models are timed
# as this flow times, and the tile reads the grade's minimum period from
# them.
set ::flow(swap_target) 20.0
set ::flow(swap_rounds) 6

# The super-low twin of a data cell, or "" where the cell has none or must
# keep its master
proc swap_fast_master {inst_name} {
    set master [get_property [get_cells $inst_name] ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} { return "" }
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} { return "" }
    if {[llength [get_lib_cells -quiet */$fast]] == 0} { return "" }
    return $fast
}

# Instances of a path's data part: from its endpoint back to its start, and
# no further than the launching register, so that the clock tree that the
# path lists before it is left out
proc path_data_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] && [llength $cells]} break
        set name [get_full_name $cell]
        if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
    }
    return $cells
}

# Worst slack of one path type (ps)
proc worst_of {delay} {
    get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0] slack
}

# Endpoints of one path type below a slack (ps), one path each
proc paths_below {delay slack} {
    find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 100000 -endpoint_path_count 1
}

# Swaps the data cells of every setup path below the target until none is
# left or a round finds nothing to swap, then takes back the swaps that lie
# on a hold path below the hold floor, and bars them. The hold floor is the
# margin of the hold stage, or the worst hold before the swaps where that is
# lower, so that no hold path ends below where it was. Returns the swaps
# kept, as pairs of instance and master, and the masters they replaced.
proc swap_for_setup {target hold_margin rounds} {
    set hold_floor [expr {min($hold_margin, [worst_of min])}]
    set original [dict create]
    set barred [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [paths_below max $target]
        set swapped 0
        foreach path_end $ends {
            foreach name [path_data_cells $path_end] {
                if {[dict exists $original $name] || [dict exists $barred $name]} continue
                set fast [swap_fast_master $name]
                if {$fast eq ""} continue
                dict set original $name [get_property [get_cells $name] ref_name]
                replace_cell $name $fast
                incr swapped
            }
        }
        set reverted 0
        foreach path_end [paths_below min $hold_floor] {
            foreach name [path_data_cells $path_end] {
                if {![dict exists $original $name]} continue
                replace_cell $name [dict get $original $name]
                dict unset original $name
                dict set barred $name 1
                incr reverted
            }
        }
        puts [format "setup swap: round %d, %d endpoints below %.1f ps, %d cells swapped, %d taken back for hold, worst setup %.1f ps, worst hold %.1f ps" \
            $round [llength $ends] $target $swapped $reverted [worst_of max] [worst_of min]]
        if {$swapped == 0} break
    }
    set kept {}
    dict for {name master} $original {
        lappend kept [list $name [get_property [get_cells $name] ref_name] $master]
    }
    return $kept
}
