# Setup swap stage of the 1 GHz grade: threshold swaps for setup on the
# extracted wires of the routed layout after the hold stage (swap.tcl). A
# swap keeps the cell's footprint and pins, so the stage moves no cell and
# routes no wire, and its database goes to the final stage as it is.

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/reports.tcl
source $flow_dir/swap.tcl
file mkdir $::env(REPORT_DIR)

# Clock tree balance from the detailed route stage, as the hold stage has it
source [file rootname $::env(STAGE_IN)].clock_trim.tcl
file copy -force [file rootname $::env(STAGE_IN)].clock_trim.tcl $::env(STAGE_OUT).clock_trim.tcl

# The hold stage's extraction of the same wires, each corner on its own
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::flow(corners) {
    read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}

set swaps [swap_for_setup $::flow(swap_target) $::flow(routed_hold_margin) $::flow(swap_rounds)]
set channel [open $::env(REPORT_DIR)/swaps.txt w]
puts $channel "# Threshold swaps for setup, written by the setup swap stage: instance, new master, old master"
foreach swap [lsort -index 0 $swaps] {
    puts $channel [join $swap " "]
}
close $channel
puts "setup swap: [llength $swaps] cells swapped"

write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)
file copy -force [file rootname $::env(STAGE_IN)].spef $::env(STAGE_OUT).spef
report_stage $::env(REPORT_DIR)
