# trig_top: routing again the nets of a detailed route that stopped, shared by the route and ECO stages

# Route again the nets of pins that lost their access points
# A cell that the repair moves can take the access point of an untouched pin, and detailed_route then stops in its
# second pass with DRT-1231 (run top-eco-2a). The pins that the router names in those messages have their nets
# routed again, twice at most in one session.
proc free_pin_nets {pins report} {
  foreach name $pins {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "reroute: no pin $name to free"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    report_line $report "route again [$net getName], the net of $name"
  }
}

# The nets of the router's last violations
# Routed from scratch after the repair, the third pass met 28 violations, 16 of them M6 shorts, that 20 more
# passes moved about without clearing (top-eco-3r). Routed again alone among the kept wires, on the same guides,
# they stood at 24 to 32; with their hold buffers beside their drivers they routed clean (top-eco-5-resume).
proc violation_net_list {drc} {
  set names {}
  if {[file exists $drc]} {
    set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $drc]]]
  }
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "reroute: no net [string range $name 4 end] of the router's report"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Move the hold buffers that load a net beside the net's driver, and return the nets to route again
# In top-eco-5 the repair put the hold buffers of two sample inputs (net608, net620) in the channel above u_lane4,
# across the lane from their input buffers in the south pin strip. Their guides crossed the lane on M7, with M6
# jogs at the lane's edges, and 18 M6 shorts over the lane, whose view obstructs M6, stood through 64 passes of the
# detailed router (net432, net608 and net620 did the same in the third pass). Beside its driver, a hold buffer's input net stays in the pin strip,
# and its output net runs to the sample register as the input net did before the repair. Every other cell stays.
proc hold_cells_to_drivers {nets report} {
  set block [ord::get_db_block]
  set moved {}
  foreach net $nets {
    set driver ""
    set holds {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match hold* [[$iterm getInst] getName]]} {
        lappend holds [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    foreach inst $holds {
      $inst setLocation $x $y
      lappend moved $inst
      report_line $report "move [$inst getName] beside [$driver getName]"
    }
  }
  set nets_out $nets
  if {[llength $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets_out $net }
      }
    }
  }
  return [lsort -unique $nets_out]
}

# Move the hold buffers of the given nets beside their drivers, route those nets globally again with the lanes in
# their routing view, free their wires, and return how many nets were freed
proc reroute_stuck_nets {nets report} {
  source flow/trig_top/lane_view.tcl
  lane_view_for_routing {ss ff}
  global_route -resistance_aware
  global_route -start_incremental
  set freed [hold_cells_to_drivers [lsort -unique $nets] $report]
  global_route -end_incremental
  lane_view_restore
  foreach net $freed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line $report "route again [llength $freed] nets"
  return [llength $freed]
}

# Take the tree's non-default rule off every net whose wires a route keeps
# Read back by the detailed router, the kept wires of the nets with the rule break its spacing to the M1 and M2
# supply rails at their pins: routing the nets of 51 hold buffers again among s17's kept wires ended its second
# pass on 319 metal spacing violations on M1 and M2, 218 of them against VSS or VDD beside the readout FIFO's
# clock nets, which have the rule and were not rerouted (keep-few-1), and e2e-2's resume stood on 323 of that kind.
# The wires were routed to the rule, so it has done its work; a net that is routed again keeps it.
proc drop_kept_rules {report} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  report_line $report "non-default rule taken off $count nets whose wires are kept"
}

# Cap each detailed route that follows at the given passes, so that a stalled route ends and its violations' nets
# are routed again instead. route_detail is shared with the other stages, so the router's command takes the cap.
proc cap_detailed_route {passes} {
  set ::route_pass_cap $passes
  if {[info commands ::stock_detailed_route] eq ""} {
    rename ::detailed_route ::stock_detailed_route
    proc ::detailed_route {args} {
      ::stock_detailed_route {*}$args -droute_end_iter $::route_pass_cap
    }
  }
}
