# trig_top global route

source flow/scripts/load.tcl
load_stage 5_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set ::flow_scan_free 1

# Route and time without repair
# Repair here reroutes incrementally after every move, and a first trial had not ended after 34 minutes
# (run top-grt-trial). The tree stage repairs on placement wires, and the finish stage repairs hold again on
# extracted wires.
# Let the global router cross the lanes on M7
# It takes every routing layer over a BLOCK master, not only those that the lane's view obstructs (M1 to M6), and
# sent the sample buses round through the channels (-255 ps at SS, run top-grt-1). The lanes pass as CORE masters
# for the global route alone, so their obstructions still hold M1 to M6.
set lane_master [[ord::get_db] findMaster trig_lane]
$lane_master setType CORE
global_route -congestion_report_file $build/reports/grt_congestion.rpt
$lane_master setType BLOCK
connect_supplies
estimate_parasitics -global_routing
read_constraints 1
check_constraints
source flow/trig_top/lane_hold.tcl

stage_report grt
report_line $build/reports/grt.rpt "global route without overflow"
report_wire_length -net * -global_route -summary >> $build/reports/grt.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/grt_hold_paths.rpt
write_stage 6_grt.odb
