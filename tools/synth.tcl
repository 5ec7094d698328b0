# Synthesis of yelm_vlsu with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk exports.

set thread_count $::env(NUM_THREADS)
set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)

# Libraries
# RVT comes first: it sets the units and gives the flops and clock buffers.
# The SRAM's own view goes last, since its units differ.
read_liberty {*}$::env(SLOW_LIBS)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(SRAM_LEF)

# DFFHQx4 has no scan twin, and scan insertion swaps every flop after the
# floorplan. SDF* and ICG* are left to that swap and to the RTL's own gates.
set_dont_use $::env(DONT_USE_CELLS)

set_thread_count $thread_count

# Sources
# A parameter override is only for sizing trials; the RTL holds the chosen value.
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Registers keep their RTL names and are neither joined nor dropped as
# constant, so that the sign-off RTL comparison can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every clock gate of the RTL stays, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.txt
report_wns > $reports/wns.txt
write_netlist $netlist
