# Pins of the 1 GHz grade: every signal pin on the layer, shape and place
# that the base layout's DEF (PINS_DEF) gives it, so that the tile takes
# either grade in the same place. The pins are fixed, and the stages after
# the floorplan place none.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Signal pins of the DEF: name, layer and box in dbu
set def_pins {}
set channel [open $::env(PINS_DEF)]
set section 0
set record ""
while {[gets $channel line] >= 0} {
    if {!$section} {
        if {[regexp {^PINS [0-9]+ ;} $line]} { set section 1 }
        continue
    }
    if {[regexp {^END PINS} $line]} break
    append record " $line"
    if {![regexp {;\s*$} $line]} continue
    if {![regexp {^\s*-\s+(\S+)\s} $record -> name]} {
        error "pins: no pin name in the DEF record \"[string range [string trim $record] 0 80]\""
    }
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $record]} {
        set record ""
        continue
    }
    set shapes [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $record]
    if {[llength $shapes] != 6 || ![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $record -> status x y orient]} {
        error "pins: $name in $::env(PINS_DEF) is not one placed shape"
    }
    if {$orient ne "N"} {
        error "pins: $name in $::env(PINS_DEF) has orientation $orient"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    dict set def_pins [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    set record ""
}
close $channel
if {!$section || [dict size $def_pins] == 0} {
    error "pins: no signal pins in $::env(PINS_DEF)"
}

# Every port of the netlist takes its pin, and the DEF may have no other
set left $def_pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $left $name]} {
        error "pins: port $name has no pin in $::env(PINS_DEF)"
    }
    lassign [dict get $left $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    dict unset left $name
}
if {[dict size $left]} {
    error "pins: [dict size $left] pins of $::env(PINS_DEF) are no port of the netlist: [lrange [dict keys $left] 0 4]"
}

# Each pin must have come out on exactly the DEF's shape
set off {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [dict get $def_pins [$term getName]]]} {
        lappend off "[$term getName] at $shapes"
    }
}
if {[llength $off]} {
    error "pins: [llength $off] pins differ from $::env(PINS_DEF): [lrange $off 0 3]"
}
puts "pins: [dict size $def_pins] pins placed as in $::env(PINS_DEF)"
