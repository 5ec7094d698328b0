# Timing and size reports of a placed stage

# Writes the stage's reports into the folder given, and a summary
proc report_stage {folder} {
    file mkdir $folder
    set block [ord::get_db_block]

    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
    check_setup -verbose > $folder/check_setup.txt

    # The pointer loop: paths that end at the pointer file registers of the issue unit
    set pointer_pins [get_pins -quiet {u_issue.u_ptrfile.*/D}]
    if {[llength $pointer_pins]} {
        report_checks -path_delay max -to $pointer_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 > $folder/pointer_loop.txt
        set worst {}
        foreach pin $pointer_pins {
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set pointer_slack [format %.1f $worst]
    } else {
        set pointer_slack "no pointer file registers found"
    }

    set cells 0
    set area 0.0
    set flavours {R 0 L 0 SL 0}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }

    set channel [open $folder/summary.txt w]
    puts $channel [format "wns_ps          %s" [format %.1f [worst_slack -max]]]
    puts $channel [format "tns_ps          %s" [format %.1f [total_negative_slack -max]]]
    puts $channel [format "hold_ps         %s" [format %.1f [worst_slack -min]]]
    puts $channel [format "hold_tns_ps     %s" [format %.1f [total_negative_slack -min]]]
    puts $channel [format "pointer_loop_ps %s" $pointer_slack]
    puts $channel [format "cells           %d" $cells]
    puts $channel [format "cell_area_um2   %.1f" $area]
    puts $channel [format "slvt_share_pct  %.1f" [expr {100.0 * [dict get $flavours SL] / $cells}]]
    puts $channel [format "lvt_share_pct   %.1f" [expr {100.0 * [dict get $flavours L] / $cells}]]
    close $channel
}
