# Constraints for a block's timing view
# write_timing_model counts each input's driving cell into the arcs from that input, and the input's set_load into its
# pin capacitance, while at the top the top's own driver and wire stand in front of the pin as well. On the rebuilt
# lane's final database at FF, the hold arcs of smp_data[73], cfg_wdata[3] and rdo_pull were 9.2, 9.1 and 11.5 ps
# short, their pin capacitance 5 fF high, and rdo_data[5]'s clock-to-output 7.0 ps long (run view-drive-1), all on
# the side that hides hold misses at the top. The view's session reads the level's constraints with set_driving_cell
# and set_load left out, the clock undriven (timing_view) and scan_en free, so that the scan arcs stay.
proc read_view_constraints {{tree_built 1}} {
  set ::timing_view 1
  set ::flow_scan_free 1
  rename ::set_driving_cell ::view_set_driving_cell
  rename ::set_load ::view_set_load
  proc ::set_driving_cell {args} {}
  proc ::set_load {args} {}
  try {
    read_constraints $tree_built
  } finally {
    rename ::set_driving_cell {}
    rename ::set_load {}
    rename ::view_set_driving_cell ::set_driving_cell
    rename ::view_set_load ::set_load
  }
}

# Slew limit at a block's inputs, in ps: the level above keeps every edge into the block within it
# write_timing_model reads each input's setup and hold as a scalar at one input slew. Written at a sharp edge, the
# lane's view read the path from scan_in[1] into lane 0 about 50 ps better than flat timing did, where the top's wire
# left 194.6 ps of slew at the pin (t36-flat, slew-pin-t36), and nothing limited that slew: the top's pins into the
# lanes reached 535 ps at SS (view-slew-1). On the lane's view at SS, every setup arc read 20 ps later at a 60 ps
# edge, 26 ps at 80 and 34 ps at 120 than at a sharp one (view-slew-1). 80 ps is a quarter of
# the kit's 320 ps limit, and the top's repair buffers every net into a lane to it.
set ::view_pin_slew 80

# Write a block's timing view of the loaded corner: hold arcs at a sharp edge, setup arcs at the slew limit, and
# the limit as each data input's max_transition (scripts/view_merge.py)
proc write_view {library cell path} {
  write_timing_model -library_name $library -cell_name $cell $path.sharp
  set_input_transition $::view_pin_slew [all_inputs -no_clocks]
  write_timing_model -library_name $library -cell_name $cell $path.slow
  set_input_transition 0 [all_inputs -no_clocks]
  puts [exec python3 scripts/view_merge.py --sharp $path.sharp --slow $path.slow --max-transition $::view_pin_slew \
    --out $path]
  file delete $path.sharp $path.slow
}
