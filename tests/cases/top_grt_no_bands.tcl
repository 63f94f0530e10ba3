# Global route of the top's tree database with the lanes in their routing view but without the lane edge bands

source flow/scripts/load.tcl
load_stage 5_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
source flow/trig_top/lane_view.tcl
proc lane_route_model {} {
  set ::lane_route_blocks {}
  puts "top_grt_no_bands: no routing blockages for the global router"
}
lane_view_for_routing {ss ff}
global_route -resistance_aware
lane_view_restore
write_db $::env(BAD_ODB)
