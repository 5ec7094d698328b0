# Global route stage: routes on the gcell grid, repair of setup and hold on
# the routed wires, and the route segments for the demand report

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/reports.tcl
file mkdir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_global_routing_layer_adjustment $::flow(min_routing_layer)-M4 $::flow(lower_layer_adjustment)
set_global_routing_layer_adjustment M5-$::flow(max_routing_layer) $::flow(upper_layer_adjustment)
file delete $::env(REPORT_DIR)/congestion_first.rpt
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_stage $::env(REPORT_DIR)/first

# The router keeps the first route's congestion markers in the block and
# writes them again into the incremental route's report, where they would
# read as overflow of the last route. They are in congestion_first.rpt.
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}

# The scan enable is freed for the design repair, since held by case
# analysis its net would keep its slew; it stays held for timing repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# The SRAM inputs wait for the extracted wires of the hold stage, also in
# the hold pass of setup repair: the global routes price the SRAM clocks 4
# to 9 ps later against their data than the routed wires do, which strung
# unneeded hold buffers before the coefficient banks.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::flow(sram_master)"] \
    -filter "direction == input"]
set_false_path -hold -to $sram_inputs
repair_timing -setup -setup_margin $::flow(setup_margin)

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::flow(slew_margin)
set_case_analysis 0 [get_ports scan_en]

# Hold comes after the last design repair, whose buffers take long wires
# off register outputs and so make their paths faster. The scan inputs keep
# their hold checks with the scan enable held low, so the chains get hold
# repair for shift here too.
repair_timing -hold -hold_margin $::flow(hold_margin)
unset_path_exceptions -hold -to $sram_inputs

# New and resized cells are placed, and their nets routed again. The last
# congestion table in the log covers the whole design, and the overflow
# check reads it.
global_route -start_incremental
detailed_placement
file delete $::env(REPORT_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_stage $::env(REPORT_DIR)
write_global_route_segments $::env(STAGE_OUT).segments
write_guides $::env(STAGE_OUT).guide
save_stage $::env(STAGE_OUT)
