# trig_top global route

source flow/trig_top/lane_hold.tcl
