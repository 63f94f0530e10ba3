# trig_top: loads over their slew limit at SS mended by Vt swaps of their drivers on the finished ECO database
#
# Each round of the ECO routes the whole top again, which moves other nets' wires beside a long one. In r15's first
# round, net5895 kept its 140 um of M2 and its one load, but its coupling capacitance rose from 6.1 to 24.6 fF and the
# load's slew from 213 to 344 ps, over sign-off's 320 ps, after the round's last repair (slew-nets-r15). This step
# loads SS alone, as sign-off does, and swaps the driver of each load over its limit for its SLVT twin, which has the
# same footprint and pins, so no wire changes and the extracted parasitics stay valid. It keeps a swap only where the
# load's edge gets faster, checks setup at SS, and fails where a load stays over its limit. With SLEW_CHECK=1 it swaps
# nothing and fails on any load over its limit: the stage runs it so after the hold swaps, whose RVT buffers give
# slower edges.

source flow/scripts/load.tcl
set check_only [expr {[info exists ::env(SLEW_CHECK)] && $::env(SLEW_CHECK)}]
set report $build/reports/[expr {$check_only ? "slew_check.rpt" : "slew_swap.rpt"}]

read_corners {ss}
read_db $build/9_eco.odb
read_spef $build/9_eco.spef
set ::flow_scan_free 1
read_constraints 1
check_constraints

proc say {text} {
  puts "slew_swap: $text"
  flush stdout
  puts $::channel $text
}

# Pins over their slew limit, from the report, each with its slew in ps
# A violation that the pattern does not read is an error, never a pass.
proc slew_violators {} {
  set file $::build/reports/slew_swap_limits.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> name slew]} {
      lappend rows [list $name $slew]
    }
  }
  set reported [regexp -all {VIOLATED} $text]
  if {$reported != [llength $rows]} {
    error "slew_swap: $file names $reported violations, of which [llength $rows] were read"
  }
  return $rows
}

set channel [open $report w]
set violators [slew_violators]
say "[llength $violators] pins over their slew limit at ss"
if {!$check_only} {
  set swapped 0
  foreach row $violators {
    lassign $row name slew
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    set after [get_property $pin slew_max]
    if {$after < $slew} {
      say [format "%s %s %sSL: %s %.1f ps, then %.1f ps" [get_full_name $cell] $master $stem $name $slew $after]
      incr swapped
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  set violators [slew_violators]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  say [format "%d swaps, %d pins over their slew limit, setup WNS at ss %.1f ps" $swapped [llength $violators] $setup]
}
foreach row $violators {
  say [format "over its limit: %s %.1f ps" {*}$row]
}
close $channel
if {[llength $violators]} {
  error "slew_swap: [llength $violators] pins stay over their slew limit at ss"
}
if {!$check_only} {
  if {$setup < 0} {
    error "slew_swap: the swaps leave setup at SS at $setup ps"
  }
  write_routed 9_eco
}
