# Lane settings with a raised utilization and an M7 route

source flow/trig_lane/config.tcl
set core_utilization 0.60
set max_routing_layer M7
