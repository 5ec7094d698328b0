# Insertion delay and skew of each clock tree at one corner, the SRAM clocks
# against the registers, and the spread of the registers on port paths.
# Run in openroad, one session a corner, with CLOCK_DEF (a DEF with the
# trees), CLOCK_SDC, CLOCK_LIBS (that corner's Liberty files, the SRAM's
# included), CLOCK_CORNER (its name), CLOCK_REPORT (the file written) and,
# after routing, CLOCK_SPEF. Without a SPEF the wires are estimated from the
# placement, clock wires on the layer that the flow's settings (CLOCK_SETTINGS)
# name. Exits 1 when a clock has no tree, when the two trees' means lie
# apart by more than the limit, or when a register on a port path lies
# farther from its clock's mean than 5% of the period or 30 ps, whichever
# is more.

set balance_limit 10.0
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(CLOCK_SETTINGS)
    set_wire_rc -clock -layer $::flow(clock_wire_layer)
    estimate_parasitics -placement
}

set lines {}
set failures 0
proc line {text} {
    lappend ::lines $text
    puts $text
}
proc fail {text} {
    incr ::failures
    line "FAIL $text"
}

# The midpoint of the early and late arrival of a rising clock at a pin
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    expr {($early + $late) / 2}
}

proc is_macro {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Registers of each clock, clock gates and macros aside
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[is_macro $cell]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Register clock pins on paths from and to the ports of the interfaces,
# found by walking the netlist through combinational cells. Clock and scan
# ports are left out: scan_en reaches every register.
proc is_register {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    foreach term [$block getBTerms] {
        if {[regexp {^(clk_|scan_)} [$term getName]] || [$term getNet] eq "NULL"} continue
        set queue [list [list [$term getNet] [$term getIoType]]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net direction
            set queue [lrange $queue 1 end]
            if {[dict exists $visited "$direction [$net getName]"]} continue
            dict set visited "$direction [$net getName]" 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                    if {[is_register $inst]} {
                        if {[[$iterm getMTerm] getName] eq "D"} { dict set found "[$inst getName]/CLK" 1 }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] INPUT] }
                    }
                } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {[is_register $inst]} {
                        dict set found "[$inst getName]/CLK" 1
                        continue
                    }
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] OUTPUT] }
                    }
                }
            }
        }
    }
    return $found
}
set port_registers [port_registers]

line "corner $::env(CLOCK_CORNER), ps, arrivals midway between early and late"
line [format "%-9s %6s %8s %8s %8s %7s %7s %9s %7s" clock sinks min mean max skew period port_regs port_off]
set means {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set pins [register_pins $clock]
    if {![llength $pins] || ![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock has no propagated tree"
        continue
    }
    set times [lmap pin $pins {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set port_off 0.0
    set port_count 0
    set worst ""
    foreach pin $pins time $times {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $port_registers "[[$iterm getInst] getName]/CLK"]} continue
        incr port_count
        set off [expr {abs($time - $mean)}]
        if {$off > $port_off} {
            set port_off $off
            set worst [get_full_name $pin]
        }
    }
    line [format "%-9s %6d %8.1f %8.1f %8.1f %7.1f %7.1f %9d %7.1f" $clock [llength $pins] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $period $port_count $port_off]
    set ranked [lsort -real -decreasing -index 1 [lmap pin $pins time $times {list [get_full_name $pin] $time}]]
    foreach item [lrange $ranked 0 2] {
        line [format "  latest %-60s %8.1f" {*}$item]
    }
    if {$port_off > $limit} {
        fail [format "%s: port register %s lies %.1f ps from the mean (limit %.1f)" $clock $worst $port_off $limit]
    }
}

# The two trees against each other
if {[dict size $means] == 2} {
    set difference [expr {abs([tcl::mathop::- {*}[dict values $means]])}]
    line [format "means %s apart by %.1f ps (limit %.1f)" [join [dict keys $means] " and "] $difference $balance_limit]
    if {$difference > $balance_limit} {
        fail [format "the clock trees end %.1f ps apart" $difference]
    }
}

# SRAM clock pins against the mean of their clock's registers
foreach cell [get_cells -hierarchical *] {
    if {![is_macro $cell]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            fail "[get_full_name $pin] has no clock"
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        line [format "sram %-40s %8.1f, %6.1f ps before the mean of %s" [get_full_name $pin] [arrival $pin] \
            [expr {[dict get $means $clock] - [arrival $pin]}] $clock]
    }
}

line [expr {$failures ? "clock_report: $failures items failed" : "clock_report: all items passed"}]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines \n]
close $channel
exit [expr {$failures ? 1 : 0}]
