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
# over the mean of the registers; beyond reach of every tree pin the nearest
# serves. The SRAM is then clocked a little before the registers that drive
# its inputs, which covers most of its 50 ps hold, and the tree carries only
# the buffer's input, not the SRAM's 25 fF clock pin and its wire.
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
    set buffers {}
    set index 0
    foreach pin $pins {
        lassign [pin_position $pin] pin_x pin_y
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

        # The buffer stands at the tree pin and drives the wire to the SRAM.
        # Standing at the SRAM instead, it left that wire on the tree net,
        # whose other registers then came up to 44 ps late.
        set buffer [insert_buffer -buffer_cell $::flow(sram_clock_buffer) -load_pins [get_pins "$sram/$::flow(sram_clock_pin)"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index]
        lappend buffers [list $sram [sta::sta_to_db_inst $buffer]]
        incr index
    }

    # An SRAM that comes out later than the target moves its buffer's input
    # one level up the tree, to the input net of the tree cell that drove it.
    # That cell stands where the buffer was put, so the new wire stays short.
    for {set round 0} {$round < $::flow(sram_clock_rounds)} {incr round} {
        estimate_parasitics -placement
        set moved 0
        foreach item $buffers {
            lassign $item sram buffer
            set arrival [get_property [get_pins "$sram/$::flow(sram_clock_pin)"] arrival_max_rise]
            set input [$buffer findITerm A]
            set driver [[$input getNet] getFirstOutput]
            puts [format "clock: round %d, %s at %.1f ps (target %.1f) from %s" $round $sram $arrival $target [[$input getNet] getName]]
            if {$arrival <= $target + $::flow(sram_clock_tolerance) || $driver eq "NULL"} continue
            set upper ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upper [$iterm getNet] }
            }
            if {$upper eq ""} continue
            $input disconnect
            $input connect $upper
            incr moved
        }
        if {!$moved} break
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

# Delays the root of the earlier tree by a buffer at its port, trying each
# listed cell and keeping the one that leaves the two means closest, until
# no cell brings them closer.
proc clock_difference {first second} {
    estimate_parasitics -placement
    expr {[mean_register_arrival $first] - [mean_register_arrival $second]}
}

proc balance_clock_roots {first second} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set difference [clock_difference $first $second]
    for {set step 0} {$step < $::flow(most_balance_buffers)} {incr step} {
        puts [format "clock: %s ends %.1f ps after %s" $first $difference $second]
        set early [expr {$difference < 0 ? $first : $second}]
        set box [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
        set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMax]) / $dbu + 3.0}]]
        set best ""
        foreach cell $::flow(balance_buffers) {
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $early]] -location $location \
                -buffer_name ${early}_balance_$step -net_name ${early}_balanced_$step]
            set trial [clock_difference $first $second]
            remove_buffers [list $buffer]
            if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $cell $trial] }
        }
        if {abs([lindex $best 1]) >= abs($difference)} break
        insert_buffer -buffer_cell [lindex $best 0] -net [get_nets -of_objects [get_ports $early]] -location $location \
            -buffer_name ${early}_balance_$step -net_name ${early}_balanced_$step
        set difference [clock_difference $first $second]
    }
    puts [format "clock: %s ends %.1f ps after %s, balanced" $first $difference $second]
}

# Buffers and inverters of the tree below a clock port, level by level from
# the port, with no clock gate on the way
proc tree_levels {port} {
    set levels {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![is_tree_cell $inst]} continue
                lappend level $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        if {[llength $level]} { lappend levels $level }
        set nets $next
    }
    return $levels
}

proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} slower
    return $slower
}

proc swap_level {level masters} {
    foreach inst $level master $masters {
        replace_cell [$inst getName] $master
    }
}

# Balance of the two trees on extracted wires, after routing. The estimates
# that the tree step balances on put the small clk_dma tree later than its
# routed wires do. Whole levels of the earlier tree move to the regular
# threshold flavour, which keeps each cell's footprint and pins, so the routed
# wires stand and every register below a level moves by the same delay. Each
# round takes the level that brings the two means closest, and the trim stops
# when no level does or the means lie within the tolerance (ps), so that no
# level is swapped for a gain below the accuracy of the extraction. Returns
# the swaps as pairs of instance and master.
proc trim_clock_balance {first second tolerance} {
    set difference [expr {[mean_register_arrival $first] - [mean_register_arrival $second]}]
    puts [format "clock trim: %s ends %.1f ps after %s on extracted wires" $first $difference $second]
    set early [expr {$difference > 0 ? $second : $first}]
    set levels [tree_levels $early]
    set swaps {}
    while {abs($difference) > $tolerance} {
        set best ""
        foreach level $levels {
            set old {}
            set new {}
            foreach inst $level {
                lappend old [[$inst getMaster] getName]
                lappend new [slower_master $inst]
            }
            if {$old eq $new} continue
            swap_level $level $new
            set trial [expr {[mean_register_arrival $first] - [mean_register_arrival $second]}]
            swap_level $level $old
            if {$best eq "" || abs($trial) < abs([lindex $best 1])} { set best [list $level $trial $new] }
        }
        if {$best eq "" || abs([lindex $best 1]) >= abs($difference)} break
        lassign $best level difference new
        swap_level $level $new
        foreach inst $level master $new {
            lappend swaps [list [$inst getName] $master]
        }
        puts [format "clock trim: %d cells of %s to the regular flavour, %s now ends %.1f ps after %s" \
            [llength $level] $early $first $difference $second]
    }
    return $swaps
}
