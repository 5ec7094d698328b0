# Plants four spare cell faults in a placed DEF of yelm_vlsu, for the
# floorplan check to reject: an arbiter NAND removed, a stall flop clocked
# from clk_dma, a bridge flop taken out of its chain and a bridge inverter
# moved 40 um off its site. Run in openroad with CASE_DEF and CASE_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spares_bad: no $name in $::env(CASE_DEF)" }
    return $inst
}

# Count
odb::dbInst_destroy [spare spare_arbiter_nand0]

# Clock
set clock [spare spare_stall_flop0]
[$clock findITerm CLK] disconnect
[$clock findITerm CLK] connect [[$block findBTerm clk_dma] getNet]

# Chain: the next flop takes this one's scan input, and this one loops on itself
set flop [spare spare_bridge_flop1]
set before [[$flop findITerm SI] getNet]
set after [[$flop findITerm QN] getNet]
foreach iterm [$after getITerms] {
    if {[$iterm getInst] ne $flop && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $before
    }
}
foreach bterm [$after getBTerms] {
    $bterm disconnect
    $bterm connect $before
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $after

# Place
set moved [spare spare_bridge_inv0]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y

write_def $::env(CASE_OUT)
