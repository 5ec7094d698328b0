# Setup timing at SS of the metal patch on the base layout's places, with
# wires estimated from placement on both the base and the patched design,
# so that the two compare on one footing. Run in openroad with METAL_DEF,
# METAL_SDC, METAL_LIBS, METAL_PATCH (the metal patch description),
# METAL_APPLY (1 to make its connections, 0 for the base alone) and
# METAL_REPORT (the summary written; the paths go beside it).

package require json

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lib $::env(METAL_LIBS) {
    read_liberty $lib
}
read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
source $platform/setRC.tcl

set channel [open $::env(METAL_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_estimate: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal_estimate: no net $name"
    }
    return $net
}

# The spares and their tie nets are kept from repair; the flags are lifted
# for the edit alone, since nothing of this session is saved
proc move_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_estimate: $inst_name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

if {$::env(METAL_APPLY)} {
    foreach name [dict get $patch new_nets] {
        odb::dbNet_create $block $name
    }
    foreach gate [dict get $patch gates] {
        set inst [dict get $gate instance]
        foreach pin [dict get $gate lifted] {
            move_pin $inst $pin [dict get [dict get $gate inputs] $pin]
        }
        set output [dict get $gate output]
        move_pin $inst [dict get $output pin] [dict get $output net]
    }
    foreach flop [dict get $patch flops] {
        move_pin [dict get $flop instance] D [dict get $flop d]
    }
    foreach move [dict get $patch moves] {
        foreach load [dict get $move loads] {
            set iterm [[find_inst [dict get $load instance]] findITerm [dict get $load pin]]
            if {[[$iterm getNet] getName] ne [dict get $move from]} {
                error "metal_estimate: [dict get $load instance]/[dict get $load pin] is not on [dict get $move from]"
            }
            move_pin [dict get $load instance] [dict get $load pin] [dict get $move to]
        }
    }
}

estimate_parasitics -placement

# Slack of the worst path through or to the pins given, as the path reports
# show it. The pin property read less on the patched design than any path
# reported through the pin, so it is not used.
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set lines {}
lappend lines [format "worst_setup_ps  %.1f" [worst_slack -max]]
set pointer_pins [get_pins {u_issue.u_ptrfile.*/D}]
lappend lines "pointer_loop_ps [worst_path -to $pointer_pins]"

# Worst path through the loads of each moved group
foreach move [dict get $patch moves] {
    set pins {}
    foreach load [dict get $move loads] {
        lappend pins [sta::find_pin [dict get $load instance]/[dict get $load pin]]
    }
    lappend lines [format "group %-24s %-12s %s" [dict get $move from] [dict get $move to] [worst_path -through $pins]]
}

set folder [file dirname $::env(METAL_REPORT)]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $folder/[file rootname [file tail $::env(METAL_REPORT)]]_setup.txt
report_checks -path_delay max -to $pointer_pins -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $folder/[file rootname [file tail $::env(METAL_REPORT)]]_loop.txt

set channel [open $::env(METAL_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
