# Detailed route stage: wires on the tracks along the global routes

source [file join [file dirname [info script]] setup.tcl]
file mkdir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_guides $::env(STAGE_GUIDES)

detailed_route -output_drc $::env(REPORT_DIR)/violations.rpt \
    -bottom_routing_layer $::flow(min_routing_layer) -top_routing_layer $::flow(max_routing_layer) -verbose 1

write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)
