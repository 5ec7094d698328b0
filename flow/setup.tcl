# Views, design and constraints of one layout session

source [file join [file dirname [info script]] settings.tcl]

# Kit views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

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
