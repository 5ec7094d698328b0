# Constraints of one mode as they apply to the final database. The port
# budgets come out against the register that the clock tree puts nearest the
# mean arrival, so the written file sources nothing.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(HANDOFF_OUT)
