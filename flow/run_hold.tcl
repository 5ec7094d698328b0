# Hold stage: hold repaired on the extracted wires of the routed layout, with
# buffers only at endpoints below the margin, and their nets routed again

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/reports.tcl
file mkdir $::env(REPORT_DIR)

# Clock tree balance from the detailed route stage. The final stage applies
# the same swaps again, which changes nothing.
source [file rootname $::env(STAGE_IN)].clock_trim.tcl
file copy -force [file rootname $::env(STAGE_IN)].clock_trim.tcl $::env(STAGE_OUT).clock_trim.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_guides $::env(STAGE_GUIDES)

# Each corner reads the extracted file on its own, as sign-off does
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $name
    foreach corner $::flow(corners) {
        read_spef -corner $corner $name
    }
}
read_extracted $::env(STAGE_OUT)_routed.spef
report_stage $::env(REPORT_DIR)/routed

# Slew and load on the extracted wires first, since the detailed router can
# take a net round the crowded M6 over column 1 far enough to break the
# slew limit. The scan enable is freed for it, as at global route.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The scan inputs keep their hold checks with the scan enable held low, so
# the shift paths of the chains are repaired here too.
repair_timing -hold -hold_margin $::flow(routed_hold_margin) -hold_missed_only
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/violations.rpt \
    -bottom_routing_layer $::flow(min_routing_layer) -top_routing_layer $::flow(max_routing_layer) -verbose 1

write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)

read_extracted $::env(STAGE_OUT).spef
report_stage $::env(REPORT_DIR)
