# trig_top: route again the nets of a detailed route that stopped on violations, in a fresh session
#
# Takes 7_route_failed.odb and the nets of reports/route_drc.rpt, moves their hold buffers beside their drivers,
# routes those nets globally with the lanes in their routing view and in detail again, keeping every other wire,
# and writes 7_route.odb. Rerouting in the session of the stopped route stopped global_route with "map::at"
# (e2e-2), so this is a session of its own.

source flow/scripts/load.tcl
# Take only a stopped route of this run, newer than the global route that it started from
set stopped $::env(BUILD)/7_route_failed.odb
if {![file exists $stopped] || [file mtime $stopped] < [file mtime $::env(BUILD)/6_grt.odb]} {
  error "route resume: no stopped route newer than 6_grt.odb"
}
load_stage 7_route_failed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1
read_constraints 1
source flow/trig_top/reroute.tcl

set report $build/reports/route.rpt
file copy -force $build/reports/route_drc.rpt $build/reports/route_drc_stopped.rpt
set nets [violation_net_list $build/reports/route_drc.rpt]
if {![llength $nets]} {
  error "route resume: $build/reports/route_drc.rpt names no net to route again"
}
report_line $report "route resume: [llength $nets] nets of the stopped route's violations"
reroute_stuck_nets $nets $report
drop_kept_rules $report
cap_detailed_route $route_passes
route_detail route $report 7_route_failed.odb
write_stage 7_route.odb
