# Boracite-TRIG lane partition after the late change: the same limits as the closed lane
kind = "block"
kit = "asap7"

# Planned size: a ceiling at twice the lane's estimate of 28,000 cells
cells = 56000

# One clock, 1.0625 GHz in functional mode and 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The lane's share of the 3% static IR drop per rail; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Lanes route and carry power on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power assumed for IR drop
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 0.8 }

# Outline frozen with the RTL: the lane core sized for 53% utilization
# (171.4 x 86.8 um die; cells, taps and SRAMs over the core as placed)
[[goal]]
figure = "die_area_um2"
min = 14850
max = 14900
