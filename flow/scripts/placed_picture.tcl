# Placed layout picture

# Load the database named by the caller
read_db $::env(DB)

# Show cells and macros, hide wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show cell density, because cells are smaller than a pixel at this scale
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Save the die at the requested width
# save_image writes nothing here unless it is given the area in microns.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
save_image -area $area -width $::env(WIDTH) $::env(OUT)
exit
