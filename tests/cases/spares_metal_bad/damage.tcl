# Plants four spare faults in the metal layout's DEF of yelm_vlsu, for the
# floorplan check to reject with the metal patch's description: the first
# spare gate on the patch's list removed, the next one given the master of
# another kind, a spare gate off the list wired to a patch net, and the
# first spare flop on the list hung on another clock leaf. Run in openroad
# with CASE_DEF, CASE_PATCH (the description), CASE_OUT and CASE_FAULTS
# (written, one item:spare a line).

package require json

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(CASE_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel

set gates {}
foreach gate [dict get $patch gates] {
    if {[dict get $gate site] ne "freed"} { lappend gates [dict get $gate instance] }
}
set flops [lmap flop [dict get $patch flops] {dict get $flop instance}]
if {[llength $gates] < 3 || [llength $flops] < 1} {
    error "spares_metal_bad: $::env(CASE_PATCH) lists [llength $gates] spare gates and [llength $flops] spare flops (3 and 1 needed)"
}

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spares_metal_bad: no $name in $::env(CASE_DEF)" }
    return $inst
}

set faults {}

# Absent: a listed gate removed
set removed [lindex $gates 0]
odb::dbInst_destroy [find $removed]
lappend faults spare_counts:$removed

# Kind: a listed gate on the master of another kind with the same pins
set partners {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
}
set swapped ""
foreach name [lrange $gates 1 end] {
    set inst [find $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $partners $master]} continue
    if {![$inst swapMaster [$db findMaster [dict get $partners $master]]]} {
        error "spares_metal_bad: $name was not given [dict get $partners $master]"
    }
    set swapped $name
    break
}
if {$swapped eq ""} { error "spares_metal_bad: no listed gate has a master of another kind with its pins" }
lappend faults spare_counts:$swapped

# Unlisted: the first spare gate off the list, its first input moved from
# its tie net to the output of a listed gate
set target ""
foreach iterm [[find [lindex $gates end]] getITerms] {
    if {[$iterm isOutputSignal]} { set target [$iterm getNet] }
}
if {$target eq "" || $target eq "NULL"} { error "spares_metal_bad: [lindex $gates end] drives no net" }
set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set unlisted ""
foreach name $names {
    if {![regexp {^spare_[a-z]+_(nand|nor|inv|aoi|oai|mux|buf)[0-9]+$} $name] || $name in $gates} continue
    foreach iterm [[find $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $target
            set unlisted $name
            break
        }
    }
    if {$unlisted ne ""} break
}
if {$unlisted eq ""} { error "spares_metal_bad: no spare gate off the list with a connected input" }
lappend faults spare_counts:$unlisted

# Clock: a listed flop on the leaf of a spare flop on another leaf
set clocked [find [lindex $flops 0]]
set leaf [[$clocked findITerm CLK] getNet]
set other ""
foreach name $names {
    if {![regexp {^spare_[a-z]+_flop[0-9]+$} $name]} continue
    set net [[[find $name] findITerm CLK] getNet]
    if {$net ne "NULL" && $net ne $leaf} {
        set other $net
        break
    }
}
if {$other eq ""} { error "spares_metal_bad: every spare flop is on the leaf of [lindex $flops 0]" }
[$clocked findITerm CLK] disconnect
[$clocked findITerm CLK] connect $other
lappend faults spare_clocks:[lindex $flops 0]

write_def $::env(CASE_OUT)
set channel [open $::env(CASE_FAULTS) w]
puts $channel [join $faults \n]
close $channel
puts "spares_metal_bad: planted [join $faults {, }]"
