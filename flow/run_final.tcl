# Final stage: filler cells, the final database and DEF, then timing on
# extracted wires at both corners. The kit's technology LEF has no antenna
# rules, so there is no antenna repair or check here.

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/reports.tcl
file mkdir $::env(REPORT_DIR)

# Clock tree balance from the detailed route stage
source [file rootname $::env(STAGE_IN)].clock_trim.tcl

filler_placement $::flow(filler_cells)
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)
write_verilog -remove_cells [concat [list $::flow(tap_master)] $::flow(filler_cells)] $::env(STAGE_OUT).v

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_stage $::env(REPORT_DIR)
