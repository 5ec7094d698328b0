# Floorplan stage: outline, SRAMs, keep-out, taps, power grid and pins

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

source $flow_dir/floorplan.tcl
source $flow_dir/macros.tcl
source $flow_dir/keepout.tcl
source $flow_dir/taps.tcl
source $flow_dir/power.tcl
source $flow_dir/pins.tcl

save_stage $::env(STAGE_OUT)
