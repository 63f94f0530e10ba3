# SRAM without supply vias

# Strip the VSS vias over the first SRAM of a built grid
read_db $::env(BUILD)/3_pdn.odb
set block [ord::get_db_block]
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
set area [$sram getBBox]
set removed 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    lassign [$box getViaXY] x y
    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "sram_vias_bad: removed $removed VSS vias over [$sram getName]"
write_db $::env(BUILD)/sram_vias_bad.odb
