# trig_top timing ECO on the routed database
#
# Repairs slew, setup and hold on the extracted wires of 8_final, by sizing and Vt swaps first and buffers last,
# moves only the new and changed cells, and routes every net again in detail on a new global route.
#
# The first round writes 9_eco1 and a second round (ECO_ROUND=2), a make stage of its own, repairs that result on its
# own extracted wires and writes 9_eco. A net that a repair
# splits keeps the extracted wire of the whole net until it is routed again, so its driver reads slower than it will
# be: in rel11-3's ECO a scan hop's launching register lost a 21 fF load to the slew repair and a hold buffer, and
# its clock-to-output fell from 60.5 ps to 30.8 ps once routed, which left the hop 5.6 ps short at FF where the
# repair had read it 5 ps above its target. The Vt swaps that end the stage had nothing left to swap on it.

source flow/scripts/load.tcl

# Start from the routed top, or with ECO_RESUME from a detailed route that stopped on violations
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "8_final" : "9_eco1"}]
set output [expr {$round == 1 ? "9_eco1" : "9_eco"}]
# A fresh ECO removes an earlier build's stopped route, so that a resume can only take this run's
if {!$resume} {
  file delete $::env(BUILD)/9_eco_failed.odb
}
load_stage [expr {$resume ? "9_eco_failed.odb" : "$source.odb"}] {ss ff}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set report $build/reports/eco_repair.rpt
if {!$resume && $round == 1} {
  close [open $report w]
}
if {!$resume} {
  report_line $report "round $round on $source"
}

proc report_slack {report when} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells }
  }
  report_line $report [format "%s: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps, %d instances besides fillers" \
    $when [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] $cells]
}

# Route the violations' nets again, keeping every other wire
if {$resume} {
  set ::flow_scan_free 1
  read_constraints 1
  set resume_from_failed 1
  source flow/trig_top/eco_route.tcl
  exit 0
}

# Time the routed top on its extracted wires
# Nothing is estimated and nothing is globally routed in this session before the repair: repair_timing stopped with
# EST-0104 where an estimate was read under the extracted parasitics, and with RSZ-0074 while an incremental global
# route was open (runs/top-route.rst). The nets that repair adds have no parasitics until they are routed, and a
# trial of this repair lost 44 ps of setup once they were (+3.2 ps before routing, -40.8 ps after), so setup is
# repaired to eco_setup_margin above zero.
set ::flow_scan_free 1
foreach corner {ss ff} {
  read_spef -corner $corner $build/$source.spef
}
read_constraints 1
check_constraints
source flow/trig_top/lane_hold.tcl
report_slack $report before
source flow/trig_top/clock_sinks.tcl

# Take the first round's database as the second round's result
proc take_first_round {why} {
  foreach suffix {odb def spef} {
    file copy -force $::build/$::source.$suffix $::build/$::output.$suffix.tmp
    file rename -force $::build/$::output.$suffix.tmp $::build/$::output.$suffix
  }
  report_line $::report "round 2 $why: $::output is $::source"
  exit 0
}

# A second round repairs only a first round that misses: each round routes the whole top again (r13's route of the
# top took over three hours on this machine), and the Vt swaps that end the stage mend hold at FF without routing
# (sta::max_slew_violation_count crashed OpenROAD on r13's top, so the limits are counted from the report)
if {$round == 2} {
  set limits_report $build/reports/eco_limits_2.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
  set channel [open $limits_report]
  set violated [regexp -all {VIOLATED} [read $channel]]
  close $channel
  set misses [list \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] < 0}] "setup at SS below zero" \
    [expr {[sta::worst_slack_scene [sta::find_scene ff] min] < 0}] "hold at FF below zero" \
    $violated "slew, capacitance or fanout violations" \
    [llength [slow_clock_pins $clock_pin_slew_eco]] "register clock pins over $clock_pin_slew_eco ps"]
  set found 0
  foreach {count what} $misses {
    report_line $report "round 2: $count $what"
    incr found $count
  }
  if {!$found} {
    take_first_round "found nothing to repair"
  }
}

# Move each register clock pin over the clock slew limit onto a leaf nearer to it (clock_sinks.tcl)
foreach line [move_slow_clock_pins $clock_pin_slew_eco $clock_sink_tolerance] {
  report_line $report $line
}

# Note each cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with every placed cell held, then free the changed ones for legalisation
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Nets that cross a lane: a pin on either side of it, within its span, with the lane's edges taken 1 um inwards
# A buffer on such a net can't sit on its route, which runs over the lane on M7. Legalized into the channel beside
# the lane, it leaves a detour that the router cannot take among the kept wires: in t35-eco the slew repair put
# wire13210 on net9088, from a sample input's hold buffer under lane 2 to its register in the spine (286.6 ps at
# SS against 320 ps, so inside the margin alone), 42 um aside in the channel, and the new net kept two M6 shorts
# with lane 2's obstruction and VSS through the first route and both resumes. On t35's finished top, 9 such nets
# lay within the margin and none over the limit.
proc lane_crossing_nets {} {
  set dbu [$::block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "trig_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
        [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
    }
  }
  if {![llength $lanes]} {
    error "eco: no trig_lane instance to find the nets that cross one"
  }
  set crossing {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach lane $lanes {
      lassign $lane lx0 ly0 lx1 ly1
      if {($x1 > $lx0 && $x0 < $lx1 && $y0 < $ly0 && $y1 > $ly1) || ($y1 > $ly0 && $y0 < $ly1 && $x0 < $lx0 && $x1 > $lx1)} {
        lappend crossing $net
        break
      }
    }
  }
  return $crossing
}

# Sizing and Vt swaps first, which keep every net and its wire, then buffers for what they leave
# The nets that cross a lane are held through the repair with the margin, then every net is repaired to the limit
# itself, so a real violation on one of them is still mended.
set crossing [lane_crossing_nets]
foreach net $crossing {
  $net setDoNotTouch 1
}
repair_design -slew_margin $slew_margin
foreach net $crossing {
  $net setDoNotTouch 0
}
repair_design
report_line $report "[llength $crossing] nets that cross a lane held through the slew margin's repair"

# Buffer the loads that the extracted wires still leave over their slew limit
# repair_design finds these violations on the extracted wires but rebuffers by its own wire estimate, which shows
# none, so it left the readout FIFO's scan-enable pins at up to 395 ps against 320 (r12-slew) and lane pins over
# the lane view's limit as they were (pin-slew-spef). A buffer at the centroid of a net's slow loads drives them
# alone. Clock pins are left to the tree.
set slow_report $build/reports/eco_slow_loads_$round.rpt
report_check_types -max_slew -violators > $slow_report
set slow_loads [dict create]
set channel [open $slow_report]
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
close $channel
set slow_buffer BUFx8_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]
set slow_count 0
dict for {net_name pins} $slow_loads {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -buffer_cell $slow_buffer -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
    -buffer_name eco${round}_slow_$slow_count -net_name eco${round}_slow_net_$slow_count
  incr slow_count
}
report_line $report "$slow_count buffers for [dict size $slow_loads] nets whose loads are over their slew limit"
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
report_slack $report "sized"
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
source flow/trig_top/hold_sides.tcl
report_line $report "[llength [hold_buffers_to_driver_side $report]] hold buffers moved to their drivers' side of a lane"
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
report_slack $report "repaired, new nets unrouted"

# Nets on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::clock_sink_nets {
  dict set touched [$net getName] $net
}
report_line $report "[llength $changed] new or resized cells, [dict size $touched] nets on them or on a moved clock pin"
# A second round that changes nothing takes the first round's database as it is
if {$round == 2 && ![llength $changed] && ![dict size $touched]} {
  take_first_round "changed nothing"
}

# Route globally with the lanes in their routing view
source flow/trig_top/lane_view.tcl
lane_view_for_routing {ss ff}
global_route -resistance_aware -congestion_report_file $build/reports/eco_congestion.rpt
lane_view_restore

# Take the wires off every net, and route the whole top again in detail on this global route
# Routed alone among the kept wires, the touched nets do not converge at this size. In r11's ECO the router's first
# two passes left the kept wires as they were, except the 68 clock nets whose tree rule had come off, and ended on
# 6,509 and then 374 violations, every one of them on a touched net, 240 of them against a kept net (trial e1-r11,
# 948 nets on 9_eco_pre.odb). A third pass, which may rip a kept net up, then stopped on DRT-1231 at the pin of an
# untouched net, u_lane0/cfg_wdata[19] to [21] in three attempts (r11's ECO), and at a scan flop's pin once the
# nets of every lane pin near a changed cell were freed (eco-free-r11). Two more capped passes on the first two's
# result left 349 violations as they were (trial t1b-r11). The whole route of the finished top's placement was
# clean in its 8th pass (r11-route), and a whole route after the ECO's changes starts from that placement. Before
# the lane edge bands of lane_view.tcl, a whole route of the ECO took three hours and ended on lane-edge shorts (e2e-2).
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $net
  }
}
report_line $report "[llength $rerouted] nets routed again in detail, every routed net of the top"

# Route the nets in detail, fill, write and extract
source flow/trig_top/eco_route.tcl
