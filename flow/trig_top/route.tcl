# trig_top: the detailed route stage's cap
# The top's whole routes reached no violations in their 10th and 17th passes (top-finish-6, top-finish-e2e), while
# s17's stood at one violation from its 15th pass to its 28th. The route stops at route_passes, and make then routes
# the violations' nets again in a fresh session (flow/trig_top/route_resume.tcl).
source flow/trig_top/reroute.tcl
cap_detailed_route $route_passes
