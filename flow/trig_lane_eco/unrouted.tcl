# trig_lane_eco: wire check on the placed patch, before it is routed

set eco_stage unrouted
set eco_output 9_patch
set eco_database $::env(BUILD)/9_patch_placed.odb
source flow/trig_lane_eco/common.tcl
check_wires
