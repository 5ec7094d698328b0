# Scan: flop swap after the floorplan, chains stitched by location after the
# first global placement. The kit's scan flops have no asynchronous reset,
# and their QN follows the selected input (D in function, SI in shift).

# Swaps every plain flop for the scan flop of the same drive and flavour,
# keeping its name. Its scan enable goes to the scan_en port and its scan
# input, until the chains are stitched, to its own output.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
            if {[string match DFF* $name]} {
                error "scan: $name of [$inst getName] has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set flop_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        # A flop that nothing reads still gets an output net, for its chain
        if {![dict exists $nets QN]} {
            set output [odb::dbNet_create $block ${flop_name}_scan_qn]
            [$scan_flop findITerm QN] connect $output
            dict set nets QN $output
        }
        [$scan_flop findITerm SI] connect [dict get $nets QN]
        dict incr swapped [$scan_master getName]
    }
    dict for {master count} $swapped {
        puts "scan: $count flops now $master"
    }
    return $swapped
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Stitches the scan flops into chains by location: the clk_dma flops into the
# last chains, the clk_core flops into the others, each domain cut into
# vertical strips of equal count. A chain runs north up the west half of its
# strip and back south down the east half, so that it starts and ends near
# the scan pins on the south edge. No chain ends on a reset pipeline register.
proc stitch_scan_chains {chain_count dma_chain_count report} {
    set block [ord::get_db_block]
    set flops {core {} dma {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [dict get {clk_core core clk_dma dma} [clock_port_of [$inst findITerm CLK]]]
        set box [$inst getBBox]
        dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set chains {}
    foreach {domain count} [list core [expr {$chain_count - $dma_chain_count}] dma $dma_chain_count] {
        set members [lsort -integer -index 1 [dict get $flops $domain]]
        set total [llength $members]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * $total / $count}]
            set last [expr {($strip + 1) * $total / $count - 1}]
            set part [lrange $members $first $last]
            set half [expr {[llength $part] / 2}]
            set north [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
            set south [lsort -integer -decreasing -index 2 [lrange $part $half end]]
            set chain [lmap item [concat $north $south] {lindex $item 0}]
            # Move a reset pipeline register off the end of the chain
            set end [expr {[llength $chain] - 1}]
            for {set i $end} {$i >= 0} {incr i -1} {
                if {![regexp {(^|\.)(u_[^.]*reset[^.]*|[^.]*reset_pipe[^.]*)\.} [[lindex $chain $i] getName]]} break
            }
            if {$i < $end} {
                set keep [lindex $chain $i]
                set chain [lreplace $chain $i $i]
                lappend chain $keep
            }
            lappend chains $chain
        }
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    set lines {}
    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $in_net
        }
        set previous $in_net
        foreach flop $chain {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        # The RTL ties the scan outputs low; the tie cell goes if nothing else reads it
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
        $scan_out connect $previous
        lappend lines [format "chain %2d %-8s %5d flops  first %s  last %s" $index \
            [expr {$index < $chain_count - $dma_chain_count ? "clk_core" : "clk_dma"}] [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
