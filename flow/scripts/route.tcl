# Detailed route

source flow/scripts/load.tcl
load_stage 6_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
run_hook route
if {![grt::have_routes]} {
  error "route: 6_grt.odb holds no global routes"
}

set report $build/reports/route.rpt
set channel [open $report w]
puts $channel "$level route"
close $channel
route_detail route $report 7_route_failed.odb
write_stage 7_route.odb
