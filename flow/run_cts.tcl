# Clock tree stage: trees of clk_core and clk_dma that end at one mean
# insertion delay, the SRAM clocks hung on them, then setup and hold repair
# at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clock.tcl
source $flow_dir/reports.tcl
file mkdir $::env(REPORT_DIR)

set sram_clocks [detach_sram_clocks]
set_wire_rc -clock -layer $::flow(clock_wire_layer)
# PNR_CTS_OPTIONS holds the router's own options beyond OpenROAD's (tools/)
clock_tree_synthesis -buf_list $::flow(clock_buffers) -root_buf $::flow(clock_root_buffer) {*}$::env(PNR_CTS_OPTIONS)
attach_sram_clocks $sram_clocks clk_core clk_core
balance_clock_roots clk_core clk_dma
detailed_placement

# Port budgets count from the trees' mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage $::env(REPORT_DIR)/tree

# Setup only: hold is repaired on the global routes, and at the SRAM inputs
# on the routed wires, because the estimates here put the SRAM clocks on
# their long buffer wires far later than the routed wires do, which strung
# hold buffers before the SRAM inputs. The setup repair mends hold that it
# finds missed on its own, so the SRAM inputs are kept from it.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::flow(sram_master)"] \
    -filter "direction == input"]
set_false_path -hold -to $sram_inputs
repair_timing -setup -setup_margin $::flow(setup_margin)
unset_path_exceptions -hold -to $sram_inputs

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $::env(REPORT_DIR)
write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)
