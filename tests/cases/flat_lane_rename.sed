# Rename the fourth lane instance of the top netlist
s/^ trig_lane u_lane3 (/ trig_lane u_lane_3 (/
