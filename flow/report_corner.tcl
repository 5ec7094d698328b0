# Timing of a final layout at one corner on its extracted wires, in a
# session with that corner's libraries alone

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(STAGE_SPEF)
report_stage $::env(REPORT_DIR)
