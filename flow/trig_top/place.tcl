# trig_top placement

# Number the top's scan chains from scan_first_chain
# The generic stitcher counts chains from scan_in[0], which at the top feeds lane 0, so its port index is
# shifted here. The stitcher's body must still hold the indexed port names, or the shift would be lost.
set stitch_body [info body scan_stitch]
set shifted_body [string map {{\[$chain\]} {\[[expr {$chain + $::scan_first_chain}]\]}} $stitch_body]
if {$shifted_body eq $stitch_body} {
  error "place: scan_stitch no longer names its ports as scan_in\[chain\], so chains cannot start at $scan_first_chain"
}
proc scan_stitch [info args scan_stitch] $shifted_body
puts "place: scan chains start at $scan_in\[$scan_first_chain\]"

# Put a scan output's buffer just inside the south edge
# The generic port buffer goes 1 um below the pin, which suits the lane's north edge only.
proc port_buffer {bterm buffer_cell} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db] getDbuPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 1.0}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Place globally with the density penalty's growth capped, and stop on a placement that diverged
# A diverged placement reverts to an earlier, overfull step that legalization cannot mend (run rel11); the stage fails
# on it rather than hand it on.
rename global_placement flow_global_placement
proc global_placement {args} {
  utl::teeStringBegin
  set failed [catch {flow_global_placement {*}$args -max_phi_coef $::place_max_phi_coef} message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  if {[string match "*GPL-0323*" $text]} {
    error "place: global placement diverged (GPL-0323) with the density penalty's growth capped at $::place_max_phi_coef"
  }
  puts "place: global placement converged with the density penalty's growth capped at $::place_max_phi_coef"
}
