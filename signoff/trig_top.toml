# Boracite-TRIG top: sign-off configuration
include = ["signoff/trig_top.limits.toml", "flow/trig_top/power_sources.toml"]
design = "designs/trig_top.json"
patience = 4

[files]
synth = "build/trig_top/1_synth.v"
odb = "build/trig_top/9_eco.odb"
gds = "build/trig_top/9_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trig_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trig_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "trig_lane"
lef = "build/trig_lane/views/trig_lane.lef"
gds = "build/trig_lane/9_eco.gds"
lib = { slow = "build/trig_lane/views/trig_lane_ss.lib", typical = "build/trig_lane/views/trig_lane_tt.lib", fast = "build/trig_lane/views/trig_lane_ff.lib" }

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
