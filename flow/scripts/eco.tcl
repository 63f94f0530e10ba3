# Clock ECO on the routed database

source flow/scripts/load.tcl
source flow/scripts/sram_clock.tcl
load_stage 8_final.odb {ss tt ff}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
run_hook eco
set block [ord::get_db_block]
set report $build/reports/eco_clock.rpt
close [open $report w]

# Worst register clock-pin slew of a corner, with the pins over the limit
# SRAM clock pins are left out, as sign-off leaves them out of its count.
proc clock_pin_slews {corner} {
  global clock_slew_limit
  set scene [sta::find_scene $corner]
  set worst 0
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit} {
      lappend over $pin
    }
  }
  return [list $worst $over]
}

proc report_clock_slews {report when corners} {
  global clock_slew_limit
  foreach corner $corners {
    lassign [clock_pin_slews $corner] worst over
    report_line $report [format "%s: register clock-pin slew at %s %.1f ps, %d pins over %g ps" $when $corner $worst \
      [llength $over] $clock_slew_limit]
  }
}

# Time the routed clock at the typical corner
set ::flow_scan_free 1
read_spef -corner tt $build/8_final.spef
read_constraints 1
report_clock_slews $report before tt

# Find the SRAM clock pins on leaves whose registers break the limit
lassign [clock_pin_slews tt] worst over
set leaves {}
foreach pin $over {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaves [$net getName] $net
}
set targets {}
dict for {name net} $leaves {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq $macro_clock_pin} {
      lappend targets $iterm $net
    }
  }
}
report_line $report "leaves over the limit: [dict keys $leaves]; SRAM clock pins on them: [expr {[llength $targets] / 2}]"

# Pass the database through when no SRAM needs a buffer
if {![llength $targets]} {
  foreach suffix {odb def spef} {
    file copy -force $build/8_final.$suffix $build/9_eco.$suffix
  }
  exit
}

# Free the rows and hold every placed cell
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Move those SRAMs off the leaves onto buffers of their own
global_route -start_incremental
set touched {}
set index 0
foreach {pin leaf} $targets {
  set buffer [buffer_sram_clock $pin $leaf $index]
  incr index
  lappend touched $leaf [[$buffer findITerm A] getNet]
  report_line $report [format "%s: %s now on %s, driven by %s (%s) from %s" [[$pin getInst] getName] $macro_clock_pin \
    [[$pin getNet] getName] [$buffer getName] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route again the nets whose pins changed
# Their old wires would keep the SRAM branches, so they are removed first. The
# router keeps the other stored wires, except those of nets with a non-default
# rule (the clock trunks) and some neighbours, which it draws anew.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_detail eco $report 9_eco_failed.odb

# Fill, write and extract
fill_rows 9_eco_failed.odb
write_routed 9_eco
define_process_corner -ext_model_index 0 X
extract_wires $build/9_eco.spef

# Report timing and clock slew on the final wires
read_constraints 1
check_constraints
stage_report eco
report_line $report [format "after: setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
report_clock_slews $report after {tt ss ff}
report_checks -path_delay max -group_path_count 20 -scenes ss -fields {fanout capacitance slew} > $build/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/eco_hold_paths.rpt
