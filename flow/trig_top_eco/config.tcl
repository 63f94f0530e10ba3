# trig_top_eco flow settings

# The closed top's settings
source flow/trig_top/config.tcl

# Take the lane's views from the ECO lane's build
set lane_views $::env(LANE_ECO)/views
