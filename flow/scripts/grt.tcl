# Global route

source flow/scripts/load.tcl
load_stage 5_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
run_hook grt

global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
read_constraints 1
check_constraints

# Repair what the routes changed
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing

stage_report grt
report_line $build/reports/grt.rpt "global route without overflow"
report_wire_length -net * -global_route -summary >> $build/reports/grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/grt_paths.rpt
write_stage 6_grt.odb
