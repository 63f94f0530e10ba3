# trig_lane_eco session and shared steps

source flow/scripts/load.tcl
read_corners {ss ff}
read_db $eco_database
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set report $build/reports/late_change_$eco_stage.rpt
close [open $report w]

# Worst setup slack at ss into the select stage's registers
proc select_slack {} {
  global eco_select_registers
  set pins [get_pins -of_objects [get_cells $eco_select_registers] -filter "direction == input"]
  set ends [lmap pin $pins { expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]} }]
  set worst 1e9
  foreach pin $ends {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return [list [llength $ends] $worst]
}

proc report_timing_line {when} {
  lassign [select_slack] ends select
  report_line $::report [format "%s: select stage setup at ss %.1f ps (%d registers), setup WNS at ss %.1f ps, hold WNS at ff %.1f ps" \
    $when $select $ends \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
}

proc report_select_paths {file} {
  global eco_select_registers
  report_checks -path_delay max -to [get_pins -of_objects [get_cells $eco_select_registers] -filter "direction == input"] \
    -scenes ss -fields {fanout capacitance slew} > $file
}

# Time the database on a parasitics file, clocks propagated
proc time_on {spef} {
  set ::flow_scan_free 1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints 1
  check_constraints
}

# Names and masters of the closed lane's cells, from the cone copy's dump
proc closed_cells {} {
  set cells [dict create]
  set channel [open $::build/eco_closed.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "inst"} {
      dict set cells [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  return $cells
}

# Every net's pins with their cells' masters and places
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Legalize new and resized cells with every unchanged cell held
proc legalize_changed {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] \
        && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Count new and resized cells against the closed lane, fillers aside
proc count_changed {closed} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $closed $name]} {
      incr added
    } elseif {[dict get $closed $name] ne [$master getName]} {
      incr resized
    }
  }
  return [list $added $resized]
}

# Route again the nets whose pins, cells or places changed since a snapshot
# Their stored wires are removed first. The router keeps the other stored
# wires, except those of the clock trunks and some neighbours, which it draws anew.
proc route_changed {before} {
  global build report
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  global_route -end_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line $report "nets routed again: [llength $touched]"
  drop_kept_rules $report
  route_freeing_pins $build/reports/$::eco_stage\_drc.rpt
  set violations 0
  if {[file exists $build/reports/$::eco_stage\_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/$::eco_stage\_drc.rpt]]]
  }
  report_line $report "router violations $violations"
  if {$violations} {
    write_db $build/${::eco_output}_failed.odb
    error "$::eco_stage: $violations violations remain, see $build/reports/$::eco_stage\_drc.rpt"
  }

  check_wires
}

# The top's procedures that take the tree's rule off kept wires and free the nets of stopped pins
# Of the 231 violations after the second pass of the patch's route on the rebuilt lane, 96 were between clock tree
# nets, which have the tree's rule, and the M1 and M2 rails or their neighbours, 59 of them outside the patch's
# density screen on wires that the patch did not touch (run t31-lane-eco). The route's third pass then stopped with
# DRT-1231 on a scan flop's pin 5 um from one of them, at (129, 52) um (rel11-1); with the stopped pins' nets freed,
# it stopped again on the next flop's scan enable (t32-lane-eco). The rule comes off the kept wires as at the top.
source flow/trig_top/reroute.tcl

# Detailed route, routing again the nets of pins that the router finds without an access point
# Routing 352 nets of the patch among the rebuilt lane's kept wires stopped at the start of the router's third pass
# with DRT-1231 on loop_filter.proportional[7]'s scan input, a pin of a net that the patch did not touch (rel11-1).
# Each attempt names the pins of its stop; their nets' wires are removed and the route runs again, three attempts
# at most. Any other error, or a stop that names no pin, ends the stage.
proc route_freeing_pins {drc} {
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message options]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {[file exists $drc]} {
      file copy -force $drc [file rootname $drc]_$attempt.rpt
    }
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]
    if {$attempt == 3 || ![llength $pins]} {
      write_db $::build/${::eco_output}_failed.odb
      return -options $options $message
    }
    report_line $::report "attempt $attempt stopped on [join $pins {, }]"
    free_pin_nets $pins $::report
  }
}

# Fail on a net that has pins to join and no wires
# The router skips a net that has no guide, and reports no violation for it.
proc check_wires {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  report_line $::report "nets without wires [llength $open]"
  if {[llength $open]} {
    error "$::eco_stage: [llength $open] nets have pins to join and no wires, first [lrange $open 0 4]"
  }
}

# Fill the rows, write the database and DEF, then extract
# Only plain fillers go in after routing, as in the lane's finish stage. The
# database is written before extraction, which drops the router's patches.
proc finish_database {} {
  global build vts vt_suffix kit_dir eco_output
  set fillers {}
  foreach vt $vts {
    foreach name {FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
  }
  filler_placement $fillers
  connect_supplies
  if {[catch check_placement message]} {
    write_db $build/${eco_output}_failed.odb
    error $message
  }
  write_stage $eco_output.odb
  write_def $build/$eco_output.def.tmp
  file rename -force $build/$eco_output.def.tmp $build/$eco_output.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/$eco_output.spef
  time_on $build/$eco_output.spef
}
