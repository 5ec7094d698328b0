# Timing model and parasitics of one corner, from the final database. The
# session loads that corner's libraries alone, because a model written with
# several corners loaded takes the slow corner's clock-to-output.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The kit has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT).spef
read_spef $::env(HANDOFF_OUT).spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name [file tail $::env(HANDOFF_OUT)] $::env(HANDOFF_OUT).lib
