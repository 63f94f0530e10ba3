# Power grid check against a lane view without obstructions

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef tests/cases/top_lane_bare.lef
source flow/trig_top/pdn.tcl
