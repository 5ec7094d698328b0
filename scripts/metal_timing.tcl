# Timing at SS on the base layout's extracted wires, for the metal patch's
# delay estimate: arrival and slack at the load pins that the ECO patch
# moves, and arrival and slew at the driver of every signal net. Given a
# metal layout and its own description instead, the slack of each group of
# moved loads as routed. Run in openroad with METAL_DEF, METAL_SPEF,
# METAL_SDC, METAL_LIBS, METAL_PATCH (the ECO patch or the metal
# description) and METAL_REPORT (the file written).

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
read_spef $::env(METAL_SPEF)

set channel [open $::env(METAL_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

# Pins by their database names, which keep the escaped brackets
proc find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "metal_timing: no pin $name"
    }
    return $pin
}

set lines {}
set block [ord::get_db_block]

# On a metal layout, with its own description as METAL_PATCH: the worst
# slack through each group of moved loads and at each spare flop's input
if {[dict exists $patch moves]} {
    foreach move [dict get $patch moves] {
        set pins [lmap load [dict get $move loads] {find_pin [dict get $load instance]/[dict get $load pin]}]
        set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
        if {[llength $paths]} {
            lappend lines [format "group %s %.2f" [dict get $move from] [get_property [lindex $paths 0] slack]]
        }
    }
    foreach flop [dict get $patch flops] {
        set paths [find_timing_paths -path_delay max -to [find_pin [dict get $flop instance]/D] -group_path_count 1]
        if {[llength $paths]} {
            lappend lines [format "flop %s %.2f" [dict get $flop instance] [get_property [lindex $paths 0] slack]]
        }
    }
    set channel [open $::env(METAL_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
    puts "metal_timing: [llength $lines] groups written to $::env(METAL_REPORT)"
    exit
}

# Unconstrained pins read as a huge slack, which the patch script skips
foreach move [dict get $patch rewire] {
    foreach load [dict get $move loads] {
        if {![dict exists $load inst]} continue
        set name [dict get $load inst]/[dict get $load pin]
        set pin [find_pin $name]
        lappend lines [format "load %s %.2f %.2f %.2f %.2f" $name \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
            [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]
    }
}

# Drivers of the signal nets; a net without a timed driver is left out
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {abs($rise) < 1e20 && abs($fall) < 1e20} {
            lappend lines [format "net %s %.2f %.2f %.2f" [$net getName] $rise $fall [get_property $pin slew_max]]
        }
        break
    }
}

set channel [open $::env(METAL_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "metal_timing: [llength $lines] pins written to $::env(METAL_REPORT)"
