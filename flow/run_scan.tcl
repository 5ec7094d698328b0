# Scan stage: scan flops swapped in on the floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

swap_scan_flops
global_connect

save_stage $::env(STAGE_OUT)
