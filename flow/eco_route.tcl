# Route of an ECO's changed nets with every other wire held, in a session of
# its own from the DEF of the patched layout. The router moves wires of
# neighbouring nets, clock nets included, when it routes a few nets on a
# routed layout, and neither dont_touch nor the FIXED wire type keeps it off
# them. Here every routed net outside the list becomes a special net whose
# shapes are special wires, which the router takes as fixed shapes of their
# nets. Only the listed nets get wires, and the ECO stage copies those back
# into its own database.
#
# ROUTE_IN    DEF of the patched layout, the listed nets without wires
# ROUTE_NETS  file with the names of the nets to route, one a line
# ROUTE_GUIDES guides of the listed nets from the stage's global route
# ROUTE_OUT   DEF written after the route
# REPORT_DIR  folder of the route's reports

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTE_IN)

set block [ord::get_db_block]
set channel [open $::env(ROUTE_NETS)]
set route {}
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: the net $name to route still has wires"
    }
    dict set route $name 1
}
close $channel

# Every other routed net is held: its wire becomes special wires of the
# same shapes, segment by segment and via by via
set held 0
set shapes 0
set unrouted {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {[llength $unrouted]} {
    error "eco route: [llength $unrouted] nets outside the list have no wires, such as [lrange $unrouted 0 4]"
}
puts [format "eco route: %d nets held as %d special shapes, %d nets to route" $held $shapes [dict size $route]]

set_routing_layers -signal $::flow(min_routing_layer)-$::flow(max_routing_layer) \
    -clock $::flow(min_clock_layer)-$::flow(max_routing_layer)
# The guides come from the global route of the ECO stage, which saw the held
# wires as the use of their tracks
read_guides $::env(ROUTE_GUIDES)
set start [clock seconds]
detailed_route -output_drc $::env(REPORT_DIR)/violations.rpt \
    -bottom_routing_layer $::flow(min_routing_layer) -top_routing_layer $::flow(max_routing_layer) -verbose 1
set seconds [expr {[clock seconds] - $start}]
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

foreach name [dict keys $route] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco route: the net $name has no wires after the route"
    }
}
write_def $::env(ROUTE_OUT)
set channel [open $::env(REPORT_DIR)/route_result.txt w]
puts $channel "seconds $seconds"
puts $channel "violations $violations"
puts $channel "held_nets $held"
close $channel
