# Detailed route

source flow/scripts/load.tcl
load_stage 6_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
run_hook route
if {![grt::have_routes]} {
  error "route: 6_grt.odb holds no global routes"
}

file delete $build/reports/route_drc.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Count the router's remaining violations
set report $build/reports/route.rpt
set channel [open $report w]
puts $channel "$level route"
close $channel
set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/route_drc.rpt]]]
}
report_line $report "router violations $violations"
if {$violations} {
  write_db $build/7_route_failed.odb
  error "route: $violations violations remain, see $build/reports/route_drc.rpt"
}
write_stage 7_route.odb
