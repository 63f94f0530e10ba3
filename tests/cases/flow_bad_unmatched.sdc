# Lane constraints with a port that does not exist

source flow/sdc/trig_lane.sdc
set_false_path -from [get_ports trigger_bypass]
