# trig_lane_eco flow settings

# The closed lane's settings: the same design, cells, layers and margins
source flow/trig_lane/config.tcl

# Limit of new and resized cells: 2% of the closed lane's 31,114 standard cells
set eco_cell_limit 622

# Setup target of the repair, above zero
# Nets that a repair round changes are timed on their old wires until they are
# routed again, which read 20 to 34 ps worse (runs lane-late-repair-1, lane-late-eco-1).
set eco_setup_margin 20

# Registers at the end of the select stage, which the gate lengthens
set eco_select_registers {history.violation_valid* history.violation_kind* history.violation_position*}

# Ports that the flow rewires after synthesis: the scan chains' ends
set eco_inserted_ports {scan_out*}

# Hold target of the repair on every endpoint, and of the launching registers' swaps, above zero
# It lies under the closed lane's hold WNS at FF (4.7 ps, rel11's lane), so that only paths that the late change
# moved are repaired.
set eco_hold_margin 2
