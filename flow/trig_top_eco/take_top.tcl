# trig_top_eco: the closed top with the ECO lane's views

source flow/scripts/load.tcl
set closed $::env(CLOSED_TOP)
set report $build/reports/take_top.rpt
close [open $report w]

# Fail unless the ECO lane's abstract is the closed lane's, which the top was routed on
proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set closed_lef $::env(CLOSED_LANE)/views/trig_lane.lef
set eco_lef $lane_views/trig_lane.lef
if {[contents $closed_lef] ne [contents $eco_lef]} {
  error "top eco: $eco_lef differs from $closed_lef, so the top's routing does not hold for the ECO lane"
}
report_line $report "lane abstract: $eco_lef equals $closed_lef"

# Take the closed top's database, extraction, DEF and netlist unchanged
foreach file {9_eco.odb 9_eco.def 9_eco.spef 1_synth.v} {
  file copy -force $closed/$file $build/$file.tmp
  file rename -force $build/$file.tmp $build/$file
}
report_line $report "top: 9_eco.odb, 9_eco.def, 9_eco.spef and 1_synth.v of $closed"

# Time the top on its extraction with the ECO lane's Liberty
load_stage 9_eco.odb {ss ff}
set ::flow_scan_free 1
foreach corner {ss ff} {
  read_spef -corner $corner $build/9_eco.spef
}
read_constraints 1
check_constraints
stage_report eco
report_line $report [format "with the ECO lane: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
set lane_pins [get_pins u_lane*/*]
report_checks -path_delay max -through $lane_pins -group_path_count 20 -scenes ss -fields {fanout capacitance slew} \
  > $build/reports/eco_lane_paths.rpt
report_checks -path_delay min -through $lane_pins -group_path_count 20 -scenes ff > $build/reports/eco_lane_hold_paths.rpt
