# Supply connections of a placed database: every supply pin of every
# instance (standard cells, taps, spares, port and repair buffers and the
# SRAMs) must be on a supply net of its own kind, power pins on VDD and
# ground pins on VSS. Run in the router's shell on its own database
# (CHECK_DB): a DEF written from it names the supplies by wildcard, which a
# reader connects to every cell, so only the database shows an open pin.
# Prints one pass or FAIL line for the item supplies, and info lines; the
# exit status is 1 on FAIL. A check that finds no supply pin fails.

set limit 20
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set expected [dict create POWER VDD GROUND VSS]
set checked 0
set instances 0
set faults {}
foreach inst [$block getInsts] {
    set seen {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {![dict exists $expected $type]} continue
        incr checked
        lappend seen $type
        set net [$iterm getNet]
        set pin "[$inst getName]/[$mterm getName]"
        if {$net eq "NULL" || $net eq ""} {
            lappend faults "$pin open"
        } elseif {[$net getName] ne [dict get $expected $type] || [$net getSigType] ne $type} {
            lappend faults "$pin on [$net getName]"
        }
    }
    # Every standard cell and SRAM of the kit has both supplies
    if {[llength [lsort -unique $seen]] != 2} {
        lappend faults "[$inst getName] ([[$inst getMaster] getName]) has supply pins of kinds {$seen}"
    }
    incr instances
}

foreach fault [lrange $faults 0 [expr {$limit - 1}]] {
    puts "info supplies       $fault"
}
if {$checked == 0} {
    puts "FAIL supplies       no supply pin found in $::env(CHECK_DB)"
    exit 1
}
if {[llength $faults] > 0} {
    puts [format "FAIL supplies       %d of %d supply pins of %d instances open or on the wrong net (first %d listed)" \
        [llength $faults] $checked $instances [expr {min($limit, [llength $faults])}]]
    exit 1
}
puts [format "pass supplies       %d supply pins of %d instances, each on VDD or VSS by its kind" $checked $instances]
