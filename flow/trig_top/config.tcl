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

# Port budgets in the flow's sessions, which hold both corners: from the register that sign-off's session of the
# hold corner alone takes (flow/sdc/trig_top.sdc). OpenSTA keeps one reference pin for both the minimum and the
# maximum delay of a port (the second one set replaced the first for both, run ref-test-2), so one corner is
# chosen: FF, where the hold budgets are tight. Setup at SS then counts from a register a few ps off its own session's,
# inside setup_margin. A session without FF takes at_mean_arrival, as sign-off does.
set flow_budget_corner ff
proc flow_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flow_reference: $name reaches no register upright at $corner"
  }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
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
# The global router's cell, 15 mean M2 track pitches; the lane edge bands follow its boundaries, and
# scripts/lane_edge_vias.py reads the grid from the routed database
set lane_band_cell 0.57
# The layers that the lane edge bands cover on the edges with the lanes' pins, and the layers whose straps the global
# router counts at their spacing table's distance (flow/trig_top/lane_view.tcl). With M7's straps widened over the
# lanes the global route was still removing overflow after 21 extra passes, against 6 with the bands alone and 4
# with neither (runs grt-band-7, grt-pinless-1, grt-base), so none is.
set pin_edge_layers {M6}
set strap_spacing_layers {}
set critical_nets_percentage 10

# Leave hold on the routed top to an ECO stage
# Rerouting only the nets of 352 new hold buffers met 436,039 violations in the router's first pass (run
# top-finish-1), and a whole detailed route of the top takes 83 minutes.
set finish_hold_repair 0
# The ECO stage's setup target: the nets that it adds are timed without wires until they are routed
set eco_setup_margin 30
# and its hold target, since one round left 61 sample inputs 1.8 ps short at FF once routed (so_top_eco1)
set eco_hold_margin 5
# Passes of the top's whole detailed route, after which the violations' nets are routed again in a fresh session:
# e2e-2's route reached none in its 17th pass, s17's stood at one from its 15th to its 28th
set route_passes 20
# Passes of each detailed route in the ECO stage, which routes every net again (timing_eco.tcl), as many as the
# whole route's. A route that ends on violations is resumed in a fresh session on the nets of the router's report,
# with their hold buffers beside their drivers: a route of the violations' nets alone went from 326 to 0 in 7
# passes (top-eco-5-resume).
set eco_route_passes $route_passes
# Hold target of the Vt swaps at FF alone on the finished ECO database (hold_swap.tcl)
set hold_swap_margin 2.0
# Register clock pins that the ECO moves onto a nearer leaf (clock_sinks.tcl): slew at SS over this, in ps. Sign-off
# holds clock pins to 60 ps at TT; on r13's global route the slew at SS was 1.34 to 1.42 times that at TT over the
# slowest 20 register clock pins (98.6 against 73.8 ps at the slowest), so 72 ps at SS stands for about 51 to 54 ps
# at TT.
set clock_pin_slew_eco 72
# and how far, in ps at SS, the mean arrival of the leaf that takes such a pin may lie from the pin's own
set clock_sink_tolerance 8
set min_clock_layer M4
set clock_rc_layer M5
set clock_buffers {8 12}
# Register leaves: rounds of delay stages, and the buffer sizes that trim each leaf to its target
set leaf_rounds 6
set leaf_trim_sizes {4 6f 8 12 16f}
# Input-stage registers, found from these ports, and how much earlier at SS their leaves aim than the others'
# (a negative offset aims them later). Sign-off holds every register on a port path within 5% of the period
# (47.05 ps) of the mean clock arrival, at every corner. Aimed 25 ps early, the sample registers stood 21.3 ps
# before the others at SS at the tree stage, 36.9 ps on the global route stage's estimate and 40.2 ps routed, and
# the earliest 58.2 ps before the mean: 245 of 1,408 port registers over (t33, t33-signoff). Aimed at the others'
# target, they stood 3.9 ps before at the tree stage and 19.7 ps on the estimate, the earliest 29.9 ps before the
# mean (t34-grt). So wire makes these leaves 16 ps earlier than the others from the tree stage to the estimate,
# and about 3 ps more from there to routing, while the routed channels' own means spread further (channel 7 lost
# 11.5 ps against the mean in t33). Aimed 15 ps later, the two groups' routed means should come within about 4 ps
# (estimated from those runs).
# At FF, where the sample inputs' hold is tightest, the aim moves them about 9 ps later, which their hold buffers
# take up; the next hops into the lanes gain as much.
set early_input_ports {smp*}
set early_input_offset -15

# Placement and repair
set place_density 0.45
# Growth cap of the global placer's density penalty per step (the placer's own default is 1.05)
# With the lane views rebuilt under the lane budget split, the default diverged in the sample region of channel 4 and
# reverted to a step at 17.5% overflow: legalization then moved cells 14.2 um on average, the wire length rose 56%,
# setup read -529 ps at SS and the tree stage's legalization failed (run rel11). Capped at 1.03 the same placement
# converged in 603 steps, legalization added 1% of wire length, and setup was met (place-phi-1); a larger initial
# penalty, 1e-4, diverged as the default had (place-penalty-1).
set place_max_phi_coef 1.03
# Repair slew 20% under the limit: nine sample nets into the lanes' pins met the ECO's repair and still read up to
# 350 ps at SS against 320 ps once routed (so_top_eco1).
set slew_margin 20
set hold_margin 0
# Hold target of the global route stage's repair on the functional paths, above the lane margin where that applies
# Routed, t24's hold slack at FF fell below its estimate at that stage (clock nets at the kit's RC, as the stage
# estimates them now; run est-t24) by, on the paths within 10 ps of missing: lanes' outputs into the spine 16.5 ps
# at the median, 19.3 ps at the tenth percentile and 21.9 ps at worst (40 paths, the capture flops' leaves landing
# late), sample inputs 11.7 ps at the median and 16.9 ps at worst (10), scan hops 0.5 ps at the median, 3.4 ps at
# the tenth percentile and 20.0 ps at worst (657, the worst between two of the tree's 16 fourth-level branches). A target
# of 20 ps leaves the worst functional path about 2 ps short once routed. The scan hops keep the plain target and
# go to the ECO stage: with 20 ps on them too, the stage put in 6,842 hold buffers, 4,285 of them on scan hops,
# against 1,275 and 526 (run t23-grt); with 0 on them, 3,880 (t24-grt), and t24 routed read 26 scan hops short.
set grt_hold_margin 20
# Routed wires read up to 65 ps slower than the global route's estimate on the readout buffer's select nets
# (top-grt-4 against top-route-1), so repair aims 20 ps above zero.
set setup_margin 20

# Hold buffers may reach 40% of the instances at the tree stage; the default 20% stopped repair (RSZ-0060, run top-cts-3)
set hold_buffer_percent 40

# Hold uncertainty as the constraints give it, and the margin kept on the spine-to-lane paths
set hold_uncertainty 8
set lane_hold_margin 20
