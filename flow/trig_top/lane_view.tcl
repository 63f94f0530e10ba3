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
}

proc lane_view_restore {} {
  set lane_master [[ord::get_db] findMaster trig_lane]
  set global_master [[ord::get_db] findMaster trig_lane_grt]
  foreach inst $::lane_view_insts {
    $inst swapMaster $lane_master
  }
  odb::dbLib_destroy [$global_master getLib]
}
