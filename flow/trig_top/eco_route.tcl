# trig_top ECO detailed route and finish

# Route again the nets of pins that lost their access points
# A cell that the repair moves can take the access point of an untouched pin, and detailed_route then stops in its
# second pass with DRT-1231 (run top-eco-2a, on the pins in eco_free_pins). Those nets are routed again too, and
# the pins of a further stop are freed in the same way, twice at most.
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

# Route again the nets of the router's last violations
# Routed from scratch after the repair, the third pass met 28 violations, 16 of them M6 shorts, that 20 more
# passes moved about without clearing (top-eco-3r). Their nets alone route again among the kept wires.
proc violation_nets {drc report} {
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
  report_line $report "route again [llength $nets] nets of the router's violations"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}

if {[info exists resume_from_failed]} {
  if {![violation_nets $build/reports/eco_drc.rpt $report]} {
    error "eco: $build/reports/eco_drc.rpt names no net to route again"
  }
} else {
  free_pin_nets $eco_free_pins $report
}
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {route_detail eco $report 9_eco_failed.odb} message options]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 2} {
    return -options $options $message
  }
  set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]
  if {[llength $pins]} {
    free_pin_nets $pins $report
  } elseif {![violation_nets $build/reports/eco_drc.rpt $report]} {
    return -options $options $message
  }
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
