# Boracite-TRIG top after the late change: the same limits as the closed top
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling at twice its estimate of 15,000 cells
cells = 30000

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

# Sample buses from the abutting de-interleaver: 376 ps at 941 ps
[[timing.port]]
name = ["smp*"]
modes = ["func", "shift"]
input_pct = [0, 40]

# Command link: 518 ps at 941 ps
[[timing.port]]
name = ["cmd*"]
modes = ["func", "shift"]
input_pct = [0, 55]
output_pct = [0, 55]

# Readout bus: 470 ps at 941 ps
[[timing.port]]
name = ["rdo*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Trigger: 423 ps at 941 ps
[[timing.port]]
name = ["trg*"]
modes = ["func", "shift"]
output_pct = [0, 45]

# Scan ports
[[timing.port]]
name = ["scan*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drive and load at every port, clock and reset included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top's share of the 3% static IR drop per rail; each lane holds the other 1%
[limits]
ir_drop_pct = 2.0

# Top signals to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput: eight lanes of 16 samples per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 128

# Outline frozen with the RTL: two rows of four lanes, 12 um channels and the
# spine (731.376 x 212.220 um, 3.45:1)
[[goal]]
figure = "die_area_um2"
min = 155000
max = 155400
