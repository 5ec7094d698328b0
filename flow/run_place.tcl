# Placement stage: global placement, scan chains, pins, port buffers and
# repair of slew and load, then the timing report at the slow corner

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl
file mkdir $::env(REPORT_DIR)

# First placement, with the pins where the floorplan left them
global_placement -skip_io -density $::flow(place_density)

# Spare cells beside the arbiters, the stall logic and the bridge, placed
# before the chains so that their flops join the chains of their region
place_spares $::env(REPORT_DIR)/spares.txt
global_connect

stitch_scan_chains $::flow(scan_chains) $::flow(dma_scan_chains) $::env(REPORT_DIR)/scan_chains.txt
source $flow_dir/pins.tcl

# Timing-driven placement against the functional mode
global_placement -timing_driven -routability_driven -density $::flow(place_density)

estimate_parasitics -placement
# The scan enable is held by case analysis in the mode, which would leave
# its port and net unbuffered; it is freed for the repair and held again after.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
# The port and repair buffers join the supplies like every other cell
global_connect

estimate_parasitics -placement
report_stage $::env(REPORT_DIR)/global

# Legal places, so that no cell stays in the keep-out or over a row's end
detailed_placement
check_placement -verbose
report_spare_density $::env(REPORT_DIR)/spares.txt
estimate_parasitics -placement
report_stage $::env(REPORT_DIR)
write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)
