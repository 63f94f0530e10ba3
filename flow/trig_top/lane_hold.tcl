# trig_top hold margin on the lane paths

# Keep the extra hold margin on every path into or out of a lane, and none on the top's own paths
# The margin is a larger hold uncertainty on the capturing clock pins, set in the flow's session only, so that
# repair_timing buffers the lane paths alone and the constraints stay as signed off.
set lanes [get_cells -filter "ref_name=~trig_lane*"]
set lane_uncertainty [expr {$hold_uncertainty + $lane_hold_margin}]
set_clock_uncertainty -hold $lane_uncertainty [get_pins -of_objects $lanes -filter "name==$macro_clock_pin"]

# Find the flops that capture from a lane, through at most eight gates
set front {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match trig_lane* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
}
set captures {}
for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^SDFH|^DFF|^ICG} [$master getName]]} {
        dict set captures [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
      }
    }
  }
  set front [lsort -unique $next]
}
set capture_clocks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[dict exists $captures [[[sta::sta_to_db_pin $pin] getInst] getName]]} { lappend capture_clocks $pin }
}
set_clock_uncertainty -hold $lane_uncertainty $capture_clocks
puts "lane hold: $lane_uncertainty ps of hold uncertainty at 8 lane clock pins and [llength $capture_clocks] registers"
