# trig_lane late change: a round of timing repair of the patch on its extracted wires

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_stage [string range $eco_output 2 end]
set eco_database $::env(BUILD)/$eco_input.odb
source flow/trig_lane_eco/common.tcl

# Swap the launching scan register of each endpoint still under the setup target for its SLVT twin
# The flow keeps scan flops out of the resizer's reach (dont_use SDF*), so sizing could not speed register[257],
# which drives six patch loads, and the select stage ended 0.02 ps short at SS at sign-off (run so-t33-lane-eco).
# The twin has the same footprint and pins, so no wire changes. A swap stays only where the endpoint gains and
# every hold path from the register keeps the hold target.
proc swap_launch_registers {ends} {
  global eco_setup_margin eco_hold_margin report
  set swapped 0
  foreach pin $ends {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$path eq "" || [get_property $path slack] >= $eco_setup_margin} continue
    set start [get_property $path startpoint]
    set cell [get_cells -of_objects $start]
    set master [get_property $cell ref_name]
    if {![regexp {^(SDFH\w+_ASAP7_75t_)[LR]$} $master -> stem]} continue
    set slack [get_property $path slack]
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    set gained [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -from $cell] 0] slack]
    if {$gained > $slack && $hold >= $eco_hold_margin} {
      report_line $report [format "swap %s %s to %sSL: setup %.1f to %.1f ps, hold from it %.1f ps" \
        [get_full_name $cell] $master $stem $slack $gained $hold]
      incr swapped
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  report_line $report "launching registers swapped to SLVT: $swapped"
}

# Time the routed patch on its own extraction
time_on $build/$eco_input.spef
report_timing_line "$eco_input routed"
set closed_masters [closed_cells]
set nets_before [net_snapshot]

# Free the rows, then find the patch's cells, nets and endpoints
remove_fillers
set patch_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $closed_masters [$inst getName]]} {
    lappend patch_cells $inst
  }
}
set patch_nets [dict create]
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set patch_nets $net 1
    }
  }
}
set eco_end_pins {}
set channel [open $build/eco_ends.txt]
foreach name [split [string trim [read $channel]] \n] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$eco_stage: no pin $name"
  }
  lappend eco_end_pins $pin
}
close $channel
report_line $report "repair: [llength $patch_cells] patch cells, [dict size $patch_nets] patch nets, [llength $eco_end_pins] endpoints"

# Hold every other net, and leave every other endpoint out
# Cells stay free, so that a closed driver on a path into the patch can be
# sized and its other loads moved behind a buffer. The closed lane meets its
# targets, with hold paths at 4.8 ps under the repair's hold margin, so the
# other endpoints get false paths that only the repair sees; they are removed
# again before the final timing. The clock tree's dummy loads are among the
# timer's endpoints but end no path, and are skipped.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_nets $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set end_names [lsort [lmap pin $eco_end_pins { get_full_name $pin }]]
set other_ends [lmap pin [sta::endpoints] {
  expr {[lsearch -exact -sorted $end_names [get_full_name $pin]] < 0 ? $pin : [continue]}
}]
suppress_message STA 1551
set_false_path -to $other_ends
unsuppress_message STA 1551

# Repair setup and hold into the patch's registers, then free the rest again
# Pins are not swapped, since a swapped pin is timed on an extracted wire that
# ends at the other pin: the first two rounds, with swaps, read 34 and 20 ps
# better into the select stage than their routed wires. Setup is repaired by
# sizing alone: on the lane that the flow rebuilds, buffering stopped the round
# with RSZ-0074 (a patch net's global route reached 1 of its 12 pins), and
# sizing alone took the select stage from -175.7 to +21.8 ps (run
# lane-eco-skipbuf-1).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -to $other_ends
foreach net $held {
  $net setDoNotTouch 0
}
# Hold on every endpoint, to the late change's own small margin
# The patch loads the history stage's gated clock, whose branch then landed 13.4 ps later at SS: seven scan and
# write-data hops into history.ring[0].sram missed hold at SS by up to 2.8 ps at sign-off, outside the patch's
# endpoints (run so-t33-lane-eco). The margin lies under the closed lane's own hold WNS at FF.
repair_timing -hold -hold_margin $eco_hold_margin
swap_launch_registers $eco_end_pins
legalize_changed $closed_masters
report_timing_line repaired

# Count new and resized cells against the limit
lassign [count_changed $closed_masters] added resized
report_line $report "cells against the closed lane: $added new, $resized resized, [expr {$added + $resized}] in all, limit $eco_cell_limit"
if {$added + $resized > $eco_cell_limit} {
  write_db $build/${eco_output}_failed.odb
  error "$eco_stage: [expr {$added + $resized}] new and resized cells, over the limit of $eco_cell_limit"
}
write_stage ${eco_output}_placed.odb

# Route the repaired nets, fill, write and extract
route_changed $nets_before
finish_database
stage_report $eco_stage
report_timing_line "$eco_output routed"
report_select_paths $build/reports/${eco_stage}_select.rpt
report_checks -path_delay max -group_path_count 20 -scenes ss -fields {fanout capacitance slew} \
  > $build/reports/${eco_stage}_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes ff > $build/reports/${eco_stage}_hold_paths.rpt
