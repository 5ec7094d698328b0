# Views, design and constraints of one layout session

source [file join [file dirname [info script]] settings.tcl]

# Kit views. Stages from the clock tree on time the slow and the fast corner
# together (STAGE_CORNERS); the earlier ones read the slow corner alone.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
set ::flow(corners) slow
if {[info exists ::env(STAGE_CORNERS)]} {
    set ::flow(corners) $::env(STAGE_CORNERS)
}
if {[llength $::flow(corners)] > 1} {
    define_corners {*}$::flow(corners)
}
foreach corner $::flow(corners) {
    set libs [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
    foreach lib [concat $::env($libs) [list $::env(SRAM_LIB)]] {
        if {[llength $::flow(corners)] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# Design, from a netlist or from the database of the stage before
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals stay on M1 to M7; the grid above is for supply alone
proc set_layers {} {
    set_routing_layers -signal $::flow(min_routing_layer)-$::flow(max_routing_layer) \
        -clock $::flow(min_clock_layer)-$::flow(max_routing_layer)
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layers
}

# Saves the stage's database and DEF under the name given
proc save_stage {name} {
    write_db $name.odb
    write_def $name.def
}
