# Clock tree with one lane hung on a register leaf

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Move lane 3's clock pin onto the leaf net of the first register found
set lane [$block findInst u_lane3]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set pin [$lane findITerm clk]
$pin disconnect
$pin connect $leaf
puts "top_clock_late_lane: u_lane3/clk moved to [$leaf getName]"
write_db $::env(BAD_ODB)
