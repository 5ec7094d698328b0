# Pins: core interface on the west edge, DMA on the east edge, clocks and
# scan on the south edge. No pin enters the keep-out at the northeast corner.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]

set west_pins {}
set east_pins {}
set south_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    switch -glob -- $name {
        core_* { lappend west_pins $name }
        dma_* { lappend east_pins $name }
        clk_* - scan_* { lappend south_pins $name }
        default { error "pins: no edge is planned for port $name" }
    }
}

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set keepout_edge [expr {$die_height - $::flow(keepout_size)}]
place_pins -hor_layers $::flow(pin_layer_horizontal) -ver_layers $::flow(pin_layer_vertical) \
    -exclude right:$keepout_edge-$die_height \
    -exclude top:[expr {$die_width - $::flow(keepout_size)}]-$die_width \
    -min_distance 2 -min_distance_in_tracks

puts "pins: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south"
