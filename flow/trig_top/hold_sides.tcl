# trig_top: keep each hold buffer on its driver's side of the lanes
#
# In the third and fourth passes the ECO's hold repair put the hold buffers of sample inputs in the channel above a
# lane, across the lane from their input buffers in the south pin strip (net432, net608 and net620). Their guides
# crossed the lane on M7 with M6 jogs at its edges, and the detailed router left 16 to 18 M6 shorts over the lane
# that 20 to 64 passes did not clear (top-eco-3r, top-eco-5). The same nets routed clean once their hold buffers
# stood beside their drivers (top-eco-5-resume). A hold buffer across a lane from its driver therefore moves beside
# the driver before legalisation; a chain of them follows its first buffer one step a round.

# The lanes' outlines as {xMin yMin xMax yMax} in database units
proc lane_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 8} {
    error "hold sides: found [llength $boxes] lanes, not 8"
  }
  return $boxes
}

# Whether a straight run up or across from one point to the other passes through a lane
proc across_lane {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {min($y1, $y2) < $yl && max($y1, $y2) > $yh && (($x1 > $xl && $x1 < $xh) || ($x2 > $xl && $x2 < $xh))} {
      return 1
    }
    if {min($x1, $x2) < $xl && max($x1, $x2) > $xh && (($y1 > $yl && $y1 < $yh) || ($y2 > $yl && $y2 < $yh))} {
      return 1
    }
  }
  return 0
}

# Move every hold buffer that stands across a lane from its driver beside it, free it for legalisation, and return
# the moved instances
proc hold_buffers_to_driver_side {report} {
  set boxes [lane_boxes]
  set moved {}
  for {set round 0} {$round < 10} {incr round} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match hold* [$inst getName]]} continue
      set driver ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      # A lane's pins and the top's ports are left where they are
      if {$driver eq "" || [[$driver getMaster] isBlock]} continue
      lassign [$driver getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      if {![across_lane $boxes $x1 $y1 $x2 $y2]} continue
      $inst setPlacementStatus PLACED
      $inst setLocation $x1 $y1
      lappend moved $inst
      incr count
      report_line $report "move [$inst getName] beside [$driver getName], across a lane from it"
    }
    if {!$count} {
      return [lsort -unique $moved]
    }
  }
  error "hold sides: hold buffers still across a lane after 10 rounds"
}
