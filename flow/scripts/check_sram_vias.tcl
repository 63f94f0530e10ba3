# SRAM supply via check

set odb_file $::env(ODB)
if {![file exists $odb_file]} {
  puts "check_sram_vias: FAIL, no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# Count M4 vias of each supply net over each SRAM's own stripes
proc pin_boxes {inst net} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      foreach geometry [$iterm getGeometries] {
        lappend boxes [lindex $geometry 1]
      }
    }
  }
  return $boxes
}

proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  puts "check_sram_vias: FAIL, no SRAM in $odb_file"
  exit 1
}

set failures 0
foreach inst $srams {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stripes [expr {$net eq "NULL" ? {} : [pin_boxes $inst $net]}]
    set count 0
    if {[llength $stripes]} {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] || [via_bottom $box] ne "M4"} continue
          lassign [$box getViaXY] x y
          foreach stripe $stripes {
            if {$x >= [$stripe xMin] && $x <= [$stripe xMax] && $y >= [$stripe yMin] && $y <= [$stripe yMax]} {
              incr count
              break
            }
          }
        }
      }
    }
    set verdict [expr {$count > 0 ? "ok" : "FAIL"}]
    if {!$count} {
      incr failures
    }
    puts [format "%-30s %-16s %-3s %5d vias on M4  %s" [$inst getName] [[$inst getMaster] getName] $net_name $count $verdict]
  }
}

if {$failures} {
  puts "check_sram_vias: FAIL, $failures SRAM supplies without vias"
  exit 1
}
puts "check_sram_vias: PASS, [llength $srams] SRAMs"
