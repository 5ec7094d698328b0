# Clock trees: the SRAM clock pins, and the balance of the two trees

# Buffers and inverters of a tree, and the clock pins of registers
proc is_tree_cell {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]}
}

# Takes the SRAMs' clock pins off their net, so that the tree builder does
# not give them a macro tree of their own, and returns the pins.
proc detach_sram_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::flow(sram_master)} continue
        set pin [$inst findITerm $::flow(sram_clock_pin)]
        $pin disconnect
        lappend pins $pin
    }
    return $pins
}

# Input pins of the buffers and inverters of the tree that starts at a clock
# port, with no clock gate on the way, and the mean late arrival at the
# register clock pins below that tree
proc tree_inputs {port} {
    set block [ord::get_db_block]
    set inputs {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} continue
            lappend inputs $iterm
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $inputs
}

proc pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Gives each SRAM clock pin a buffer of its own on the register tree. The
# buffer takes its input from the tree pin within reach whose arrival, plus
# the buffer's delay and its wire to the SRAM, comes closest to the set lead
# over the mean of the registers. The SRAM is then clocked a little before
# the registers that drive its inputs, which covers most of its 50 ps hold,
# and the tree above carries only the buffer's input, not the SRAM pin and
# its wire.
proc attach_sram_clocks {pins port clock} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    estimate_parasitics -placement
    set target [expr {[mean_register_arrival $clock] - $::flow(sram_clock_lead)}]
    set candidates {}
    foreach iterm [tree_inputs $port] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        lappend candidates [list {*}[pin_position $iterm] [$iterm getNet] $arrival]
    }
    set index 0
    foreach pin $pins {
        lassign [pin_position $pin] pin_x pin_y
        # Beyond reach of every tree pin, the nearest one serves
        set best ""
        set nearest ""
        foreach candidate $candidates {
            lassign $candidate x y net arrival
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set estimate [expr {$arrival + $::flow(sram_buffer_delay) + $::flow(sram_wire_delay) * $distance}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list 0 $distance $estimate {*}$candidate] }
            if {$distance > $::flow(sram_clock_reach)} continue
            set error [expr {abs($estimate - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $distance $estimate {*}$candidate] }
        }
        if {$best eq ""} {
            set best $nearest
        }
        lassign $best error distance estimate x y net arrival
        set sram [[$pin getInst] getName]
        $pin connect $net
        insert_buffer -buffer_cell $::flow(sram_clock_buffer) -load_pins [get_pins "$sram/$::flow(sram_clock_pin)"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
        puts [format "clock: %s from %s at %.1f ps, %.1f um away, estimated %.1f ps (target %.1f)" \
            $sram [$net getName] $arrival $distance $estimate $target]
        incr index
    }
}

# Mean late arrival at the register clock pins of a clock, clock gates and
# macros aside. With two corners loaded this is the slow corner's.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Delays the root of the earlier tree by buffers at its port until both
# trees end within half a buffer delay of each other.
proc balance_clock_roots {first second} {
    set block [ord::get_db_block]
    for {set step 0} {$step < $::flow(most_balance_buffers)} {incr step} {
        estimate_parasitics -placement
        set means [dict create $first [mean_register_arrival $first] $second [mean_register_arrival $second]]
        set early [expr {[dict get $means $first] < [dict get $means $second] ? $first : $second}]
        set late [expr {$early eq $first ? $second : $first}]
        set difference [expr {[dict get $means $late] - [dict get $means $early]}]
        puts [format "clock: mean arrival %s %.1f, %s %.1f, difference %.1f" $first [dict get $means $first] \
            $second [dict get $means $second] $difference]
        if {$difference < $::flow(balance_step) / 2} return
        set box [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMax]) / $dbu + 3.0}]
        insert_buffer -buffer_cell $::flow(balance_buffer) -net [get_nets -of_objects [get_ports $early]] \
            -location [list $x $y] -buffer_name ${early}_balance_$step -net_name ${early}_balanced_$step
    }
}
