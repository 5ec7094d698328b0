# Plants one open supply pin in a placed database of yelm_vlsu, for the
# supply check to reject: with CASE_PIN=VDD the first input port buffer's
# VDD pin, with CASE_PIN=VSS the first scan flop's VSS pin, is taken off its
# net. Run in the router's shell with CASE_DB, CASE_PIN and CASE_OUT; prints
# the damaged pin as "damaged INSTANCE/PIN".

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set pin $::env(CASE_PIN)

set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "VDD" && [string match input* $name]} { lappend names $name }
    if {$pin eq "VSS" && [string match SDF* $master]} { lappend names $name }
}
if {[llength $names] == 0} { error "supplies_bad: no cell to damage for $pin in $::env(CASE_DB)" }
set name [lindex [lsort -dictionary $names] 0]
set iterm [[$block findInst $name] findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "supplies_bad: $name/$pin is not connected to start with" }
$iterm disconnect
puts "damaged $name/$pin"
write_db $::env(CASE_OUT)
