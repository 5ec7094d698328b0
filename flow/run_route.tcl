# Detailed route stage: wires on the tracks along the global routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
file mkdir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_guides $::env(STAGE_GUIDES)

detailed_route -output_drc $::env(REPORT_DIR)/violations.rpt \
    -bottom_routing_layer $::flow(min_routing_layer) -top_routing_layer $::flow(max_routing_layer) -verbose 1

# The router stops a route whose violation count falls slowly, as over the
# crowded M6 of column 1. Further calls with the router's own options
# (PNR_DRT_OPTIONS, tools/) go on from the wires left, while the count falls.
proc violation_count {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
set violations [violation_count $::env(REPORT_DIR)/violations.rpt]
for {set call 2} {$violations > 0 && $call <= 6} {incr call} {
    puts "route: $violations violations before call $call"
    detailed_route -output_drc $::env(REPORT_DIR)/violations.rpt \
        -bottom_routing_layer $::flow(min_routing_layer) -top_routing_layer $::flow(max_routing_layer) -verbose 1 \
        {*}$::env(PNR_DRT_OPTIONS)
    set left [violation_count $::env(REPORT_DIR)/violations.rpt]
    if {$left >= $violations} {
        set violations $left
        break
    }
    set violations $left
}
puts "route: $violations violations left"

write_verilog -remove_cells [list $::flow(tap_master)] $::env(STAGE_OUT).v
save_stage $::env(STAGE_OUT)

# Balance of the two clock trees on extracted wires. Extraction comes after
# the database is written, since it drops the router's patches, and the final
# stage applies the threshold swaps listed here.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
set swaps [trim_clock_balance clk_core clk_dma 2.0]
set trim [open $::env(STAGE_OUT).clock_trim.tcl w]
puts $trim "# Threshold swaps in the earlier clock tree, written by the detailed route stage"
foreach swap $swaps {
    puts $trim "replace_cell $swap"
}
close $trim
