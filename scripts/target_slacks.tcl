# Worst setup and hold slack of each clock and of each port side, for the
# table of targets. Run in openroad, one session a corner and mode, with
# SLACK_DEF, SLACK_SPEF, SLACK_SDC, SLACK_LIBS (that corner's Liberty files,
# the SRAM's included), SLACK_CORNER and SLACK_REPORT (the file written).
# Exits 1 when a group has no timed path.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_def $::env(SLACK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

set lines [list "corner $::env(SLACK_CORNER), [file rootname [file tail $::env(SLACK_SDC)]] mode, ps"]
set missing 0

# $args: the path selection of find_timing_paths
proc worst {name delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        lappend ::lines [format "%-5s %-22s no path" $delay $name]
        incr ::missing
        return
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set from [get_full_name [get_property [lindex $points 0] pin]]
    set to [get_full_name [get_property [lindex $points end] pin]]
    lappend ::lines [format "%-5s %-22s %8.1f  %s to %s" $delay $name [get_property $path slack] $from $to]
}

foreach delay {max min} {
    foreach clock {clk_core clk_dma} {
        worst $clock $delay -to [get_clocks $clock]
    }
    worst "west inputs" $delay -from [get_ports core_*]
    worst "west outputs" $delay -to [get_ports core_*]
    worst "east inputs" $delay -from [get_ports dma_*]
    worst "east outputs" $delay -to [get_ports dma_*]
}

set channel [open $::env(SLACK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$missing} {
    puts "target_slacks: $missing groups without a timed path"
    exit 1
}
