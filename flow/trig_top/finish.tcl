# trig_top final repair

source flow/trig_top/lane_hold.tcl
