# trig_top ECO detailed route and finish

source flow/trig_top/reroute.tcl

# A resumed route takes the nets of the stopped route's report and reroutes them as above
if {[info exists resume_from_failed]} {
  set nets [violation_net_list $build/reports/eco_drc.rpt]
  if {![llength $nets]} {
    error "eco: $build/reports/eco_drc.rpt names no net to route again"
  }
  reroute_stuck_nets $nets $report
}
drop_kept_rules $report
# Cap each detailed route of the stage at eco_route_passes, so that a stalled route ends in the reroute below
cap_detailed_route $eco_route_passes
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {route_detail eco $report 9_eco_failed.odb} message options]
  set text [utl::teeStringEnd]
  if {!$failed} break
  # Keep each attempt's report, since the next attempt writes the same file
  if {[file exists $build/reports/eco_drc.rpt]} {
    file copy -force $build/reports/eco_drc.rpt $build/reports/eco_drc_[expr {$attempt + 1}].rpt
  }
  # Every stop leaves its database for make's resume, which otherwise fails on a missing file: a route that the
  # router ends with DRT-1231 writes none of its own (r11's ECO)
  if {$attempt == 2} {
    write_db $build/9_eco_failed.odb
    return -options $options $message
  }
  set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]
  # Free the pins that lost their access points and route again in this session. Stop on any other violations,
  # which make's ECO command then reroutes in a fresh session from 9_eco_failed.odb (ECO_RESUME): rerouted in the
  # session of the stopped route, global_route stopped with "map::at" (e2e-2), while in a fresh session it ran
  # (top-eco-5-resume, e2e-2-resume). The fresh route converged in top-eco-5-resume but not in e2e-2-resume.
  if {![llength $pins]} {
    write_db $build/9_eco_failed.odb
    return -options $options $message
  }
  free_pin_nets $pins $report
}

# Fill, write and extract
fill_rows 9_eco_failed.odb
source flow/trig_top/finish.tcl
write_routed $output
define_process_corner -ext_model_index 0 X
extract_wires $build/$output.spef

# Time the final wires
read_constraints 1
check_constraints
stage_report eco
report_slack $report after
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $build/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/eco_hold_paths.rpt
