# Hold repair, fill and final database

source flow/scripts/load.tcl
load_stage 7_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
run_hook finish
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Repair hold on the extracted wires, moving only the new cells
# The estimate at global route differs from the routed wires by up to 11 ps on
# the SRAM write data, so hold is repaired again on the extracted wires. A level
# that sets finish_hold_repair to 0 leaves that to an ECO stage instead, and
# extracts only after writing, since extraction drops the router's patches.
close [open $build/reports/finish_eco.rpt w]
set ::flow_scan_free 1
set added 0
if {![info exists finish_hold_repair] || $finish_hold_repair} {
  extract_wires $build/8_final.spef
  read_constraints 1
  check_constraints
  report_line $build/reports/finish_eco.rpt [format "routed hold WNS at ff %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set count [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  set added [expr {[llength [$block getInsts]] - $count}]
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  report_line $build/reports/finish_eco.rpt "hold repair added $added cells"
}

# Route again from the updated guides
# The router does not keep the wires of a database that it did not route in
# the same session, so every signal wire is removed first.
if {$added} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_detail finish $build/reports/finish_eco.rpt 8_final_failed.odb "router violations after the repair"
}

# Fill, write and extract
fill_rows 8_final_failed.odb
write_routed 8_final

# Report timing on the final wires
extract_wires $build/8_final.spef
read_constraints 1
check_constraints
stage_report finish
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/finish_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/finish_hold_paths.rpt
