# Scan shift mode on the final layout: setup and hold with the shift
# constraints on the extracted wires of the final stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(STAGE_SPEF)
report_stage $::env(REPORT_DIR)
