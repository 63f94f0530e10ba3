# trig_top global route

source flow/scripts/load.tcl
load_stage 5_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# Write a copy of a lane view under another name
proc lane_copy {source target edits} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set copy [string map $edits $text]
  if {$copy eq $text} {
    error "grt: no change in the copy of $source"
  }
  set channel [open $target w]
  puts -nonewline $channel $copy
  close $channel
}

# Let the global router cross the lanes on M7
# Over a BLOCK master it also takes the layer above the view's highest obstruction, so the lane's M6 obstruction
# cost it M7 as well, and the sample buses went round through the channels (-255 ps at SS, run top-grt-1). For this
# stage the lanes take a copy of their view without the M6 obstruction, and a region adjustment holds M6 over each
# lane instead. They return to their own view before the database is written.
set lane_lef [lindex [macro_lefs trig_lane] 0]
set channel [open $lane_lef]
set text [read $channel]
close $channel
set obstruction [lindex [regexp -inline {\n    LAYER M6 ;\n(?:     RECT [^\n]*\n)+(?=  END\nEND trig_lane)} $text] 0]
if {$obstruction eq ""} {
  error "grt: no M6 obstruction at the end of $lane_lef"
}
lane_copy $lane_lef $build/trig_lane_grt.lef [list $obstruction \n "MACRO trig_lane\n" "MACRO trig_lane_grt\n" \
  "END trig_lane\n" "END trig_lane_grt\n"]
read_lef $build/trig_lane_grt.lef
foreach corner {ss ff} {
  lane_copy $lane_views/trig_lane_$corner.lib $build/trig_lane_grt_$corner.lib \
    [list "library (trig_lane_$corner)" "library (trig_lane_grt_$corner)" {cell ("trig_lane")} {cell ("trig_lane_grt")}]
  read_liberty -corner $corner $build/trig_lane_grt_$corner.lib
}
set lane_master [[ord::get_db] findMaster trig_lane]
set global_master [[ord::get_db] findMaster trig_lane_grt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_insts [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $lane_master ? $inst : [continue]} }]
foreach inst $lane_insts {
  $inst swapMaster $global_master
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }] -layer M6 -adjustment 1.0
}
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
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
}
connect_supplies

# Return the lanes to their own view
foreach inst $lane_insts {
  $inst swapMaster $lane_master
}
odb::dbLib_destroy [$global_master getLib]
estimate_parasitics -global_routing
read_constraints 1
source flow/trig_top/lane_hold.tcl

stage_report grt
report_line $build/reports/grt.rpt "global route without overflow"
report_wire_length -net * -global_route -summary >> $build/reports/grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/grt_hold_paths.rpt
write_stage 6_grt.odb
