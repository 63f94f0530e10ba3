# Register clock pins over the clock slew limit on the routed top
# The tree builder hangs a few registers on a leaf far from its buffer. On r13's global route lane_smp_data[270]
# stood 117 um from its leaf's BUFx4, whose net held it alone beside a delay stage and a dummy load, and read
# 73.8 ps at TT against sign-off's 60 ps (98.6 ps at SS); the top finished at 200b30a had one register at 67.4 ps
# (u_readout.u_fifo.read_select[42]). Each register clock pin over the limit at SS moves onto the leaf net nearest
# to it that the same clock gate (or the clock port) heads through buffers of the same polarity, and whose
# registers' mean arrival at SS lies within the tolerance of the arrival at the pin's own leaf driver, so that its
# clock keeps the time it would have without its long wire. On r14's finished top that pin read 616.7 ps, its
# driver 589.3 ps and the neighbour's leaf 591.4 ps 0.7 um away; matched against the pin's own arrival, the step
# had taken a leaf 76.1 um away (r14-eco1, clock-cand-r14).

# The clock gate, port or other cell that heads a clock net through buffers and inverters, and the polarity
proc clock_net_head {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list "net [$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "cell [$inst getName]" $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "clock_sinks: [$inst getName] has no input net"
    }
  }
  error "clock_sinks: no head within 64 stages of net [$net getName]"
}

# Rise arrival of the clock at SS at a pin, in ps
proc clock_sink_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners ss]} { return [expr {[dict get $corners ss] * 1e12}] }
  }
  error "clock_sinks: no arrival at SS at [get_full_name $pin]"
}

# The top's own register clock pins
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "trig_lane"} { lappend pins $pin }
  }
  return $pins
}

# The output pin that drives a net, or none where a port drives it
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return ""
}

# Those whose slew at SS is over the limit (ps)
proc slow_clock_pins {limit} {
  sta::worst_slack_cmd max
  return [lmap pin [register_clock_pins] { expr {[get_property $pin slew_max] > $limit ? $pin : [continue]} }]
}

# Move every register clock pin whose slew at SS is over the limit (ps); return the lines for the report, and
# leave the nets that lost or gained a pin in ::clock_sink_nets
proc move_slow_clock_pins {limit tolerance} {
  set ::clock_sink_nets {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [slow_clock_pins $limit]
  set leaves [dict create]
  foreach pin [register_clock_pins] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set lines [list "[llength $slow] register clock pins over $limit ps at SS"]
  if {![llength $slow]} {
    return $lines
  }
  # Each leaf net's head, registers' mean arrival and points (driver and registers)
  set heads [dict create]
  set means [dict create]
  set points [dict create]
  dict for {name pins} $leaves {
    set net [$block findNet $name]
    dict set heads $name [clock_net_head $net]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_sink_arrival $pin]}]
    }
    dict set means $name [expr {$sum / [llength $pins]}]
    set xy {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xy [list $x $y] }
    }
    dict set points $name $xy
  }
  foreach pin $slow {
    set iterm [sta::sta_to_db_pin $pin]
    set own [[$iterm getNet] getName]
    set arrival [clock_sink_arrival $pin]
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver ne ""} {
      set arrival [clock_sink_arrival $driver]
    }
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 1e30
    dict for {name head} $heads {
      if {$name eq $own || $head ne [dict get $heads $own]} continue
      if {abs([dict get $means $name] - $arrival) > $tolerance} continue
      foreach point [dict get $points $name] {
        lassign $point x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $name
        }
      }
    }
    set slew [get_property $pin slew_max]
    if {$best eq ""} {
      lappend lines [format "%s: %.1f ps, leaf driver's arrival %.1f ps, no leaf of its head within %.1f ps, left" \
        [get_full_name $pin] $slew $arrival $tolerance]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lappend ::clock_sink_nets [$block findNet $own] [$block findNet $best]
    lappend lines [format "%s: %.1f ps, leaf driver's arrival %.1f ps, moved from %s to %s (mean %.1f ps, %.1f um away)" \
      [get_full_name $pin] $slew $arrival $own $best [dict get $means $best] [expr {$best_distance / double($dbu)}]]
  }
  return $lines
}
