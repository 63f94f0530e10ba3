# Scan insertion by database edits

# Replace every flop that has a scan twin, keeping its name and nets
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      if {[regexp {^DFF|^SDF} $master]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  if {[llength $kept]} {
    puts "scan: [llength $kept] flops have no scan twin: [lrange $kept 0 9]"
  }
  return $swapped
}

# Follow an input port through its buffer to the net the logic reads
proc input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [buffer_inst [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc buffer_inst {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# The tie cell that drives a net, if one does
proc tie_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Order flops along a snake: down one column, back up the next
proc snake {flops columns band} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set rows {}
    foreach member $members {
      dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set keys [lsort -integer -decreasing [dict keys $rows]]
    if {$column % 2} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach member $row {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

# Stitch the scan flops into chains by location and drive the scan outputs.
# Returns the scan inputs that still need a port buffer.
proc group_by_clock_gate {order} {
  set groups [dict create]
  foreach inst $order {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getName]
        break
      }
      if {![string match BUF* $master]} break
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $gate $inst
  }
  return [concat {*}[dict values $groups]]
}

proc scan_stitch {chains scan_in scan_out sync_pattern report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x]
    }
  }
  if {![llength $flops]} {
    error "scan: no scan flops to stitch"
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set band [expr {[[$block getDb] getDbuPerMicron] * 5}]
  set channel [open $report w]
  set unbuffered {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lmap entry [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 0 }]
    set order [snake $members 2 $band]

    # Keep each clock gate's registers together, where the level asks for it
    # A hop between a gated branch and a free one shares only the tree's root, so its hold check carries the
    # derates of two long uncommon paths.
    if {[info exists ::scan_group_gates] && $::scan_group_gates} {
      set order [group_by_clock_gate $order]
    }

    # Keep a synchroniser's first stage off the chain's end
    if {$sync_pattern ne "" && [string match $sync_pattern [[lindex $order end] getName]]} {
      set free [lsearch -all -not [lmap inst $order { string match $sync_pattern [$inst getName] }] 1]
      if {![llength $free]} {
        error "scan: chain $chain holds only synchroniser stages"
      }
      set index [lindex $free end]
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Connect scan input, flop to flop, and scan output
    set in_port [$block findBTerm "$scan_in\[$chain\]"]
    set in_net [input_net $in_port]
    [[lindex $order 0] findITerm SI] connect $in_net
    if {$in_net eq [$in_port getNet]} {
      lappend unbuffered $in_port
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [[[lindex $order $index-1] findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
        [[lindex $order $index-1] findITerm QN] connect $previous
      }
      [[lindex $order $index] findITerm SI] connect $previous
    }
    set last_net [[[lindex $order end] findITerm QN] getNet]
    if {$last_net eq "NULL"} {
      set last_net [odb::dbNet_create $block "scan_chain${chain}_end"]
      [[lindex $order end] findITerm QN] connect $last_net
    }
    scan_drive_output [$block findBTerm "$scan_out\[$chain\]"] $last_net

    puts $channel "chain $chain $scan_in\[$chain\] -> $scan_out\[$chain\] [llength $order] flops"
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $channel
  return $unbuffered
}

# Drive a scan input through a buffer next to its pin
proc port_buffer {bterm buffer_cell} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db] getDbuPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 1.0}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Take the scan output off its tie cell and drive it from the chain's end
proc scan_drive_output {bterm chain_net} {
  set net [$bterm getNet]
  set load $bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: [$bterm getName] has no driver"
    }
    set tie [tie_driver $net]
    if {$tie ne ""} {
      break
    }
    if {![buffer_inst [$driver getInst]]} {
      error "scan: [$bterm getName] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $chain_net
  # Remove the tie through the timer, which keeps its graph in step
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set tie_name [$tie getName]
    set net_name [$net getName]
    delete_instance [get_cells $tie_name]
    delete_net [get_nets $net_name]
  }
}
