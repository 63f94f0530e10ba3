# trig_top: the lanes' routing view for the global router

# Write a copy of a lane view under another name
proc lane_copy {source target edits} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set copy [string map $edits $text]
  if {$copy eq $text} {
    error "lane view: no change in the copy of $source"
  }
  set channel [open $target w]
  puts -nonewline $channel $copy
  close $channel
}

# Let the global router cross the lanes on M7
# Over a BLOCK master it also takes the layer above the view's highest obstruction, so the lane's M6 obstruction
# cost it M7 as well, and the sample buses went round through the channels (-255 ps at SS, run top-grt-1). While
# the router runs, the lanes take a copy of their view without the M6 obstruction, and a region adjustment holds M6
# over each lane instead. The copy has a Liberty view of each corner, since the timer can only swap between masters
# that have one. lane_view_restore returns them to their own view before the database is written.
proc lane_view_for_routing {corners} {
  global build lane_views
  set lane_lef [lindex [macro_lefs trig_lane] 0]
  set channel [open $lane_lef]
  set text [read $channel]
  close $channel
  set obstruction [lindex [regexp -inline {\n    LAYER M6 ;\n(?:     RECT [^\n]*\n)+(?=  END\nEND trig_lane)} $text] 0]
  if {$obstruction eq ""} {
    error "lane view: no M6 obstruction at the end of $lane_lef"
  }
  lane_copy $lane_lef $build/trig_lane_grt.lef [list $obstruction \n "MACRO trig_lane\n" "MACRO trig_lane_grt\n" \
    "END trig_lane\n" "END trig_lane_grt\n"]
  read_lef $build/trig_lane_grt.lef
  foreach corner $corners {
    lane_copy $lane_views/trig_lane_$corner.lib $build/trig_lane_grt_$corner.lib \
      [list "library (trig_lane_$corner)" "library (trig_lane_grt_$corner)" {cell ("trig_lane")} {cell ("trig_lane_grt")}]
    read_liberty -corner $corner $build/trig_lane_grt_$corner.lib
  }
  set lane_master [[ord::get_db] findMaster trig_lane]
  set global_master [[ord::get_db] findMaster trig_lane_grt]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::lane_view_insts [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $lane_master ? $inst : [continue]} }]
  foreach inst $::lane_view_insts {
    $inst swapMaster $global_master
    set box [$inst getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }] -layer M6 -adjustment 1.0
  }
  lane_route_model
}

# Keep the global router's layer changes out of the routing cells that straddle the lanes' edges
# Every stuck detailed route of the top had a guide that dropped from M7 to M6 in a routing cell that straddled a
# lane's edge, where about 0.5 um of M6 lay between the edge and the lane's obstruction (e2e-2, top-eco-5). While
# the router runs, a band of blockages covers the cell that straddles each edge and the next cells outwards and
# inwards, from the cell grid's own boundaries. The router takes the capacity of the edges between the cells that
# a blockage covers, so no wire below M7 reaches a straddling cell and no layer change can fall in one; a change
# can still fall in the outer cell, which the wire enters from outside. On the edges without pins the band covers
# every layer of the lane's obstructions. On the spine's edges, where the lanes' pins are, it covers
# pin_edge_layers, M6, the layer of the stuck jogs: the pins need their own layer and the one below, and the spine
# its capacity (with M2, M3, M4 and M6 blocked there the global route was still removing overflow after 16 extra
# passes, against 4 without any band, runs grt-pinned-1 and grt-base). The band stops short of the placement halo,
# so no cell's pin lies in it.
proc lane_edge_bands {} {
  global lane_band_cell pin_edge_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [expr {round($lane_band_cell * $dbu)}]
  set bands {}
  set lane_master [[ord::get_db] findMaster trig_lane]
  foreach inst $::lane_view_insts {
    set layers {}
    foreach box [$lane_master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { dict set layers [$layer getName] $layer }
    }
    if {![dict size $layers]} {
      error "lane view: [$inst getName] has no routing obstruction"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
    # Each edge's pin layers
    set pinned {south {} north {} west {} east {}}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set rect [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set name [[$geometry getTechLayer] getName]
          foreach {side hit} [list south [expr {[$rect yMin] <= $yl}] north [expr {[$rect yMax] >= $yh}] \
              west [expr {[$rect xMin] <= $xl}] east [expr {[$rect xMax] >= $xh}]] {
            if {$hit && $name ni [dict get $pinned $side]} { dict lappend pinned $side $name }
          }
        }
      }
    }
    # Cell boundaries one cell outside the cell that straddles each edge, and one cell inside it, since the lane's
    # view leaves its obstructions about 0.2 um short of its edges
    set outer_xl [expr {$cell * int(floor(($xl - $cell) / double($cell)))}]
    set outer_xh [expr {$cell * int(ceil(($xh + $cell) / double($cell)))}]
    set outer_yl [expr {$cell * int(floor(($yl - $cell) / double($cell)))}]
    set outer_yh [expr {$cell * int(ceil(($yh + $cell) / double($cell)))}]
    set inner_xl [expr {$cell * int(ceil($xl / double($cell))) + $cell}]
    set inner_xh [expr {$cell * int(floor($xh / double($cell))) - $cell}]
    set inner_yl [expr {$cell * int(ceil($yl / double($cell))) + $cell}]
    set inner_yh [expr {$cell * int(floor($yh / double($cell))) - $cell}]
    set sides [list south [list $outer_xl $outer_yl $outer_xh $inner_yl] north [list $outer_xl $inner_yh $outer_xh $outer_yh] \
      west [list $outer_xl $outer_yl $inner_xl $outer_yh] east [list $inner_xh $outer_yl $outer_xh $outer_yh]]
    foreach {side rect} $sides {
      dict for {name layer} $layers {
        if {[llength [dict get $pinned $side]] && $name ni $pin_edge_layers} continue
        lappend bands [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  return $bands
}

# Take from the global router the tracks beside the supply straps that their width's spacing closes
# A strap wider than a layer's minimum width needs the spacing table's larger distance, 72 nm against 32 nm on M7,
# while the router counts a strap's neighbours at the minimum spacing. e2e-2's last M7 spacing error ran beside a
# VDD strap for the whole height of a lane, in a guide column that the strap all but filled. While the router runs,
# each strap on strap_spacing_layers is widened by the difference on either side over the lanes. Widened along its
# whole length, a strap may close the routing cell of a port beside it: the route was still removing overflow
# after 26 extra passes (run grt-strap-1).
proc strap_spacing_blocks {} {
  global strap_spacing_layers
  set block [ord::get_db_block]
  set blocks {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $strap_spacing_layers} continue
        set layer [$box getTechLayer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set extra [expr {[$layer getSpacing $width [expr {$vertical ? [$box getDY] : [$box getDX]}]] - [$layer getSpacing]}]
        if {$extra <= 0} continue
        set dx [expr {$vertical ? $extra : 0}]
        set dy [expr {$vertical ? 0 : $extra}]
        # Over the lanes only, where the crossing nets run beside the straps, so that no port or cell pin beside a
        # strap loses its track
        foreach inst $::lane_view_insts {
          set lane [$inst getBBox]
          set xl [expr {max([$box xMin] - $dx, [$lane xMin])}]
          set yl [expr {max([$box yMin] - $dy, [$lane yMin])}]
          set xh [expr {min([$box xMax] + $dx, [$lane xMax])}]
          set yh [expr {min([$box yMax] + $dy, [$lane yMax])}]
          if {$xl < $xh && $yl < $yh} {
            lappend blocks [odb::dbObstruction_create $block $layer $xl $yl $xh $yh]
          }
        }
      }
    }
  }
  return $blocks
}

proc lane_route_model {} {
  set ::lane_route_blocks [concat [lane_edge_bands] [strap_spacing_blocks]]
  puts "lane view: [llength $::lane_route_blocks] routing blockages for the global router"
}

proc lane_view_restore {} {
  foreach obstruction $::lane_route_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set ::lane_route_blocks {}
  set lane_master [[ord::get_db] findMaster trig_lane]
  set global_master [[ord::get_db] findMaster trig_lane_grt]
  foreach inst $::lane_view_insts {
    $inst swapMaster $lane_master
  }
  odb::dbLib_destroy [$global_master getLib]
}
