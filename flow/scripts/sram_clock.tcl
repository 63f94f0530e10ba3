# SRAM clock buffers

# Drive an SRAM clock pin from a twin of a register leaf's driver
# The twin takes the leaf driver's input, so the SRAM stays at the leaf's depth
# in the tree without loading the leaf, which the tree builder sized for its
# registers alone: two 25 fF SRAM pins on one BUFx8 leaf broke the clock slew.
proc buffer_sram_clock {pin leaf index} {
  set block [ord::get_db_block]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    $pin connect $leaf
    return
  }
  set driver [$driver getInst]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$index]
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return $buffer
}
