# Plants four spare faults in the ECO layout's DEF of yelm_vlsu, for the
# floorplan check to reject with the ECO stage's list of taken spares: a
# bridge spare flop renamed as if taken without being listed, and the
# registers on three taken stall spares moved 2 um, hung on another clock
# leaf and moved to another place in the chains. Run in openroad with
# CASE_DEF, CASE_TAKEN (the ECO stage's edits report) and CASE_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set taken {}
set channel [open $::env(CASE_TAKEN)]
foreach line [split [read $channel] \n] {
    if {[regexp {^flop (\S+): spare (\S+) at } $line -> register spare]} { dict set taken $spare $register }
}
close $channel

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spares_eco_bad: no $name in $::env(CASE_DEF)" }
    return $inst
}

# The register that took a spare
proc taker {spare} {
    if {![dict exists $::taken $spare]} { error "spares_eco_bad: $spare is not on the list in $::env(CASE_TAKEN)" }
    find [dict get $::taken $spare]
}

# Scan inputs on a net, but for the driving flop's own
proc chain_loads {net except} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $except && [[$iterm getMTerm] getName] eq "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} { error "spares_eco_bad: no scan input on [$net getName]" }
    return $loads
}

# Count: a spare taken without a line on the list
[find spare_bridge_flop1] rename u_dma_bridge.unlisted_q

# Place
set moved [taker spare_stall_flop3]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y

# Clock: the leaf of the arbiter's first spare flop
set arbiter [find spare_arbiter_flop0]
set leaf [[$arbiter findITerm CLK] getNet]
set clocked [taker spare_stall_flop1]
if {[[$clocked findITerm CLK] getNet] eq $leaf} { error "spares_eco_bad: [$clocked getName] is on that leaf already" }
[$clocked findITerm CLK] disconnect
[$clocked findITerm CLK] connect $leaf

# Chain: out of its place, and in again ahead of the arbiter's first spare flop
set flop [taker spare_stall_flop2]
set before [[$flop findITerm SI] getNet]
set after [[$flop findITerm QN] getNet]
foreach iterm [chain_loads $after $flop] {
    $iterm disconnect
    $iterm connect $before
}
set ahead [[$arbiter findITerm SI] getNet]
[$arbiter findITerm SI] disconnect
[$arbiter findITerm SI] connect $after
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $ahead

write_def $::env(CASE_OUT)
