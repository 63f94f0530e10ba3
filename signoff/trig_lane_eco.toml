# Boracite-TRIG lane partition after the late change: sign-off configuration
include = "signoff/trig_lane_eco.limits.toml"
design = "designs/trig_lane_eco.json"
patience = 2

[files]
synth = "build/trig_lane_eco/1_synth.v"
odb = "build/trig_lane_eco/9_eco.odb"
gds = "build/trig_lane_eco/9_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trig_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trig_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_source/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_source/tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Lane budgets: every lane port is registered at its pin; the lane keeps what those registers take plus 10 ps (specification, Port budgets)
[[timing.port]]
name = ["rst_n", "smp*", "cfg*", "frz*", "rdo*", "vio*"]
modes = ["func", "shift"]
input_pct = [0, 71]
output_pct = [0, 76]

# Scan ports as at the top
[[timing.port]]
name = ["scan*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The ECO on the closed lane database keeps its outline, its pins and their order
[frozen]
start = "build/trig_lane/9_eco.odb"
keep = ["pins", "pin_order", "outline"]

# Size of the late change: new and resized cells under 2% of the closed lane's
# 31,114 instances, counted as the specification counts cells: placed standard
# cells without taps, fillers and SRAMs (placed_cells of the closed lane's run)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 622
