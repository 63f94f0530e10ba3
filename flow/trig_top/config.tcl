# trig_top flow settings

# Design
set design trig_top
set sdc flow/sdc/trig_top.sdc
set clock_port clk
set clock_period 941

# Synthesis, with each lane a hardened block
set vts {LVT RVT SLVT}
set macro_masters {trig_lane}
set macro_clock_pin clk
set lane_views [file join [file dirname $::env(BUILD)] trig_lane views]
set lane_final 9_eco

# Take the lane's views from its own build, Liberty at the corner being read
# The generic readers name no corner, so the corner is taken from the caller's loop, slow where there is none.
proc macro_lefs {masters} {
  global kit_dir lane_views
  return [lmap master $masters {
    expr {$master eq "trig_lane" ? "$lane_views/trig_lane.lef" : "$kit_dir/lef/$master.lef"}
  }]
}
proc macro_libs {masters} {
  global kit_dir lane_views
  set corner ss
  if {[uplevel 1 {info exists corner}]} {
    set corner [uplevel 1 {set corner}]
  }
  return [lmap master $masters {
    expr {$master eq "trig_lane" ? "$lane_views/trig_lane_$corner.lib" : "$kit_dir/lib/NLDM/$master.lib"}
  }]
}

# Floorplan, frozen with the RTL: two rows of four lanes, 6 um edges, 26 um spine and channels under 12 um
set die_size {731.376 212.220}
set core_utilization 0.5
set core_aspect 3.5
set core_margin 0.54
set place_growth 1.10
set macro_halo 1.08
set pin_layer M7

# Scan, the top's own flops on chains 16 and 17
set scan_chains 2
set scan_first_chain 16
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_sync_pattern {*u_sync.first_stage*}
set scan_group_gates 1

# Routing
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
set grt_repair_rounds 2
set critical_nets_percentage 10

# Leave hold on the routed top to an ECO stage
# Rerouting only the nets of 352 new hold buffers met 436,039 violations in the router's first pass (run
# top-finish-1), and a whole detailed route of the top takes 83 minutes.
set finish_hold_repair 0
# The ECO stage's setup target: the nets that it adds are timed without wires until they are routed
set eco_setup_margin 30
# and its hold target, since one round left 61 sample inputs 1.8 ps short at FF once routed (so_top_eco1)
set eco_hold_margin 5
# Route every net again in detail after the ECO's repair, since its touched nets alone did not converge
set eco_route_all 1
# Passes of each detailed route in the ECO stage, after which the nets of the violations left are routed again
# in a fresh session, with their hold buffers beside their drivers. The fourth pass's ECO route stood at 18
# violations for 64 passes (top-eco-5); e2e-1's and e2e-2's stood at 29 from the 8th pass to the 11th, their later
# passes single-threaded for about ten minutes each, and e2e-2's ended its 12th at 5. A route of the violations'
# nets alone went from 326 to 0 in 7 passes (top-eco-5-resume). The top's whole routes ended at 0 in their 10th
# and 17th passes (top-finish-6, top-finish-e2e).
set eco_route_passes 12
# Hold target of the Vt swaps at FF alone on the finished ECO database (hold_swap.tcl)
set hold_swap_margin 2.0
# Nets that a resumed ECO route routes again besides those of the stopped route's report, with their hold
# buffers beside their drivers. The names are a given build's: the fourth pass's top-eco-5 had to name net608 and
# net620, as its report was written over by the next attempt. Each attempt's report is now kept.
set eco_route_nets {}
# Pins whose access points the ECO's moved cells took in runs top-eco-2a and top-eco-2b, so their nets are
# routed again
set eco_free_pins {u_readout.u_fifo.entry\\[1601\\]$_DFF_P_/SE u_lane4/cfg_wdata[24] u_lane2/cfg_wdata[16]
  u_merge.row_best\\[7\\]$_DFF_P_/D}
set min_clock_layer M4
set clock_rc_layer M5
set clock_buffers {8 12}
# Register leaves: rounds of delay stages, and the buffer sizes that trim each leaf to its target
set leaf_rounds 6
set leaf_trim_sizes {4 6f 8 12 16f}

# Placement and repair
set place_density 0.45
# Repair slew 20% under the limit: nine sample nets into the lanes' pins met the ECO's repair and still read up to
# 350 ps at SS against 320 ps once routed (so_top_eco1).
set slew_margin 20
set hold_margin 0
# Routed wires read up to 65 ps slower than the global route's estimate on the readout buffer's select nets
# (top-grt-4 against top-route-1), so repair aims 20 ps above zero.
set setup_margin 20

# Hold buffers may reach 40% of the instances at the tree stage; the default 20% stopped repair (RSZ-0060, run top-cts-3)
set hold_buffer_percent 40

# Hold uncertainty as the constraints give it, and the margin kept on the spine-to-lane paths
set hold_uncertainty 8
set lane_hold_margin 20
