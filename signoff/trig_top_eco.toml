# Boracite-TRIG top after the late change: sign-off configuration
include = ["signoff/trig_top_eco.limits.toml", "flow/trig_top/power_sources.toml"]
design = "designs/trig_top_eco.json"
patience = 4

# The closed top's build, which the ECO level takes unchanged
[vars]
closed_top = "build/trig_top"

[files]
synth = "build/trig_top_eco/1_synth.v"
odb = "build/trig_top_eco/9_eco.odb"
gds = "build/trig_top_eco/9_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trig_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trig_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_source/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_source/tb/models/fakeram_256x64.v"]

# The ECO lane, placed eight times in the closed top's lane sites
[[macro]]
name = "trig_lane"
lef = "build/trig_lane_eco/views/trig_lane.lef"
gds = "build/trig_lane_eco/9_eco.gds"
lib = { slow = "build/trig_lane_eco/views/trig_lane_ss.lib", typical = "build/trig_lane_eco/views/trig_lane_tt.lib", fast = "build/trig_lane_eco/views/trig_lane_ff.lib" }

# The reset is asynchronous at the port and enters only the two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the top port and is synchronised in trig_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# The top keeps everything of the closed top and differs only in the lane it places
# The start is the closed top's DEF: the ECO level's database is a copy of the
# closed one, byte for byte, and the check does not compare a file with itself.
[frozen]
start = "$closed_top/9_eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["core"]
reason = "read from a DEF, the core is the span of the rows, which end at 117.99 um below the north lanes, where the database keeps the floorplan's core up to 211.68 um; the die is compared"
