# trig_top final repair

source flow/trig_top/lane_hold.tcl

# Nets that share an instance's name, which the global route stage renamed already (flow/trig_top/net_names.tcl)
source flow/trig_top/net_names.tcl
rename_shared_net_names finish
