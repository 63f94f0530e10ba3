# trig_top global route

source flow/scripts/load.tcl
load_stage 5_cts.odb
# Before the stage writes its first estimate and reads it back
source flow/trig_top/net_names.tcl
rename_shared_net_names grt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# Let the global router cross the lanes on M7, with the lanes in their routing view
source flow/trig_top/lane_view.tcl
source flow/trig_top/hold_sides.tcl
lane_view_for_routing {ss ff}

# Route the most critical nets first, on the layers of least resistance
read_constraints 1
check_constraints
source flow/trig_top/lane_hold.tcl
estimate_parasitics -placement
global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build/reports/grt_congestion.rpt
connect_supplies

# Estimate the signal nets with the layer RC fitted to a routed top's extraction, and the clock nets at the kit's
# The fitted layer RC moves the signal nets' summed estimate little (1.012 to 1.002 of the extracted capacitance,
# 1.123 to 1.042 of the resistance on e2e-2, run rc-fit-e2e-2; the same fit on t24's routed top, run rc-fit-t24,
# changed no layer's weight by more than 5%). The clock nets' own fit of e2e-2 (capacitance x0.906, resistance
# x0.826, for the tree's non-default rule) left t24's routed register clock 17.1 ps later at FF than estimated on
# average (8.7 to 37.6 ps at the flops, 13 ps at the lanes; nets renamed as above), the kit's values 0.9 ps later
# (-9.5 to +15.9 ps at the flops, the lanes 5.7 ps earlier; run est-t24). Only 93 of t24's 1,616 clock nets have the
# rule; the rest meet the signal nets' coupling once routed. The clock nets' estimate is therefore written with the
# kit's layer RC (set_parasitics) and merged into the signal nets' one, and the merged file is read back.
# The port budgets count from the register nearest the mean clock arrival (flow/sdc/trig_top.sdc), which the
# constraints pick from the arrivals of the moment they are read, so they are read again on each estimate. Read
# before it, on wireless clock nets, they counted from read_data[13], whose clock lands 18.2 ps after the routed
# register nearest the mean at FF: the stage then read the sample inputs' hold 18 ps better than sign-off's session
# does, and on the routed top (rel11-3, before its ECO) 28 sample inputs of channels 2 and 3 missed hold at FF by up
# to 13.4 ps, having met the stage's 20 ps target with a 22 to 32 ps loss between the two readings.
proc estimate_global_routes {} {
  global build
  set_parasitics
  estimate_parasitics -global_routing -spef_file $build/grt_clock.spef
  source flow/trig_top/layer_rc.tcl
  estimate_parasitics -global_routing -spef_file $build/grt_signal.spef
  estimate_parasitics -placement
  foreach corner {ss ff} {
    exec python3 scripts/merge_spef.py --signal $build/grt_signal_$corner.spef --clock $build/grt_clock_$corner.spef \
      --out $build/grt_estimate_$corner.spef
    read_spef -corner $corner $build/grt_estimate_$corner.spef
  }
  read_constraints 1
  uplevel #0 source flow/trig_top/lane_hold.tcl
}

# Time the routes, then repair what they changed
# Repair on the router's own estimate reroutes after every pass, about 5 minutes each here (run top-grt-2). The
# estimate is written out and read back instead, so that repair estimates only the nets that it changes, from
# placement, and the new cells are routed once a round. A second round repairs what that routing changed.
close [open $build/reports/grt_repair.rpt w]
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  estimate_global_routes
  report_line $build/reports/grt_repair.rpt [format "round %d: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin
  # Hold on the functional paths to the clock's measured shift, then on the scan hops to zero
  set scan_ends [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==SI"]
  set_false_path -hold -to $scan_ends
  repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $hold_buffer_percent
  unset_path_exceptions -hold -to $scan_ends
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  report_line $build/reports/grt_repair.rpt \
    "[llength [hold_buffers_to_driver_side $build/reports/grt_repair.rpt]] hold buffers moved to their drivers' side of a lane"
  # Repair slew again behind the hold buffers, whose delay cells drive lane pins from their drivers' side. Without it
  # r13's stage left lane inputs up to 71.9 ps on its own estimate against the margin's 64 ps, and 80.7 ps against
  # the view's 80 ps on the lane pin check's estimate (pin-slew-r13-grt); a repair_design on that result added 24
  # buffers on 21 nets and left the worst lane input at 63.7 ps (grt-slew-r13).
  repair_design -slew_margin $slew_margin
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_repaired.rpt
}
connect_supplies

# Route every net again from scratch, which must end without overflow
# The incremental route after a round's repair runs no extra passes against overflow, and with the lane edge bands it
# ended on one overflowed routing cell in the spine (run s17-grt-2); a whole route removes it as the first one did.
global_route -resistance_aware -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build/reports/grt_congestion_final.rpt
connect_supplies

# Return the lanes to their own view
lane_view_restore
estimate_global_routes

stage_report grt
report_line $build/reports/grt.rpt "global route without overflow"
report_wire_length -net * -global_route -summary >> $build/reports/grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/grt_hold_paths.rpt
write_stage 6_grt.odb
