# trig_top ECO detailed route and finish

# Route again the nets of pins that lost their access points
# A cell that the repair moves can take the access point of an untouched pin, and detailed_route then stops in its
# second pass with DRT-1231 (run top-eco-2a). The pins that the router names in those messages have their nets
# routed again, twice at most in one session.
proc free_pin_nets {pins report} {
  foreach name $pins {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no pin $name to free"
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
      error "eco: no net [string range $name 4 end] of the router's report"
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

# A resumed route takes the nets of the stopped route's report and reroutes them as above
if {[info exists resume_from_failed]} {
  set nets [violation_net_list $build/reports/eco_drc.rpt]
  if {![llength $nets]} {
    error "eco: $build/reports/eco_drc.rpt names no net to route again"
  }
  reroute_stuck_nets $nets $report
}
# Cap each detailed route of the stage at eco_route_passes, so that a stalled route ends in the reroute below
# route_detail is shared with the other stages, so the router's command takes the cap here.
if {[info commands ::eco_stock_detailed_route] eq ""} {
  rename ::detailed_route ::eco_stock_detailed_route
  proc ::detailed_route {args} {
    ::eco_stock_detailed_route {*}$args -droute_end_iter $::eco_route_passes
  }
}
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {route_detail eco $report 9_eco_failed.odb} message options]
  set text [utl::teeStringEnd]
  if {!$failed} break
  # Keep each attempt's report, since the next attempt writes the same file
  if {[file exists $build/reports/eco_drc.rpt]} {
    file copy -force $build/reports/eco_drc.rpt $build/reports/eco_drc_[expr {$attempt + 1}].rpt
  }
  if {$attempt == 2} {
    return -options $options $message
  }
  set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]
  # Free the pins that lost their access points and route again in this session. Stop on any other violations,
  # which make's ECO command then reroutes in a fresh session from 9_eco_failed.odb (ECO_RESUME): rerouted in the
  # session of the stopped route, global_route stopped with "map::at" (e2e-2), while in a fresh session it ran
  # (top-eco-5-resume, e2e-2-resume). The fresh route converged in top-eco-5-resume but not in e2e-2-resume.
  if {![llength $pins]} {
    return -options $options $message
  }
  free_pin_nets $pins $report
}

# Fill, write and extract
fill_rows 9_eco_failed.odb
source flow/trig_top/finish.tcl
write_routed 9_eco
define_process_corner -ext_model_index 0 X
extract_wires $build/9_eco.spef

# Time the final wires
read_constraints 1
check_constraints
stage_report eco
report_slack $report after
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/eco_hold_paths.rpt
