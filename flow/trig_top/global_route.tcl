# trig_top global route

source flow/scripts/load.tcl
load_stage 5_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# Let the global router cross the lanes on M7, with the lanes in their routing view
source flow/trig_top/lane_view.tcl
lane_view_for_routing {ss ff}

# Route the most critical nets first, on the layers of least resistance
read_constraints 1
check_constraints
source flow/trig_top/lane_hold.tcl
estimate_parasitics -placement
global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build/reports/grt_congestion.rpt
connect_supplies

# Time the routes, then repair what they changed
# Repair on the router's own estimate reroutes after every pass, about 5 minutes each here (run top-grt-2). The
# estimate is written out and read back instead, so that repair estimates only the nets that it changes, from
# placement, and the new cells are routed once a round. A second round repairs what that routing changed.
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  estimate_parasitics -global_routing -spef_file $build/grt_estimate.spef
  report_line $build/reports/grt_repair.rpt [format "round %d: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $build/grt_estimate_$corner.spef
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
}
connect_supplies

# Return the lanes to their own view
lane_view_restore
estimate_parasitics -global_routing
read_constraints 1
source flow/trig_top/lane_hold.tcl

stage_report grt
report_line $build/reports/grt.rpt "global route without overflow"
report_wire_length -net * -global_route -summary >> $build/reports/grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/grt_hold_paths.rpt
write_stage 6_grt.odb
