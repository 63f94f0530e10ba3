# Boracite-TRIG

Boracite-TRIG is the violation trigger of an eight-channel oscilloscope
acquisition ASIC, in the ASAP7 PDK at 1.0625 GHz (941 ps). Each of eight
identical lanes takes sixteen 8-bit samples a cycle, recovers the clock of its
channel's serial data with a phase detector per edge slot, a proportional-integral
loop filter and a 32-bit NCO, and flags edges that break the early, late or
pulse-width limits. Each lane records a 512-cycle ring of edge records and a
256-cycle log of the NCO in three SRAMs. The top decodes configuration packets
from the command link, merges the lanes' violations into one time-stamped
trigger, pipelines the sample buses and arbitrates readout. The lane is one
hardened partition placed eight times under the top.

![Routed lane partition: the history SRAM pair at the west, the NCO log beside it](runs/trig_lane_routed.png)

The design is **not signed off**. The RTL passes its testbench, coverage and
mutation checks, and both levels are placed at the specification's clock. The
lane is routed; the top's clock tree, routing and the whole sign-off run at
each level are still open (see Status).

## Targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 941 ps | 941 ps in every run | all |
| Lane setup slack at SS, placed | at least -47 ps (trial) | 0 ps | lane-unrotated, place |
| Lane setup slack at SS, global route | 0 | -2.9 ps | lane-unrotated, grt |
| Lane hold at FF, routed (flow's estimate) | 0 | -4.0 ps | lane-unrotated, finish |
| Lane router violations | 0 | 0 | lane-unrotated, route |
| Top setup slack at SS, placed | at least -47 ps (trial) | -12.1 ps | top-place-1 |
| Lane utilization | 53% | 53.0% placed, 55.3% routed | lane-unrotated |
| Channels between lanes | at most 12 um | 11.988 um | top-place-1 |
| Top aspect ratio | about 3.5:1 | 3.43:1 (731.4 x 213.3 um) | top-place-1 |
| SLVT share per level | at most 28% | lane 0.3%, top 0.2% | check-slvt on lane finish, top place |
| Cells as placed, lane | about 28,000 | 27,560 | lane-unrotated, place |
| Cells as placed, top | about 15,000 | 14,956 | top-place-1 |
| Cells as placed, whole design | about 239,000 | 235,436 (8 x 27,560 + 14,956) | as above |
| Sustained throughput | 128 samples a cycle | 128 | bench run workload |
| Loop latency | at most 12 cycles | 12, asserted in the bench | bench run latency |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | signoff mutants, so_mut2 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.7% | signoff coverage, so_mut2 |
| Static IR drop, lane + top | 1% + 2% | not run | |
| Hold and setup with extracted parasitics, flat | 0 | not run (top not routed) | |

Runs are named as in runs/runs.csv, which also gives each run's stage, slack,
overflow, router violations and area, and runs/*.rst records each run that
decided something.

## Status

Closed:

* Specification, interface and review table (doc/).
* Bit-exact Python reference model and generated test cases (model/,
  tests/gen_cases.py, tests/cases/).
* RTL of both levels at full size, EDGE_SLOTS 4 (rtl/).
* Self-checking testbench with ten runs (tb/trig_tb.sv), passing on the RTL
  with every mutant of the sign-off draw caught.
* Constraints by mode at both levels (flow/sdc/), and the flow through
  placement at both levels, through routing at the lane.

Open, each listed in signoff/pending:

* The top's clock tree, routing and GDS.
* A whole sign-off run at each level, flat timing across both levels, static IR
  drop, DRC and LVS.
* The late change (the minimum run length N) as an ECO.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, bench with mutants, lane flow through placement, early sign-off at both levels, floorplan checks |
| `make place LEVEL=trig_lane` | Runs the lane through synthesis, floorplan, power grid and placement; stages are `synth floorplan pdn place cts grt route finish` |
| `make views LEVEL=trig_lane` | Writes the lane's LEF and Liberty views for the top, one corner a session |
| `make place LEVEL=trig_top` | Runs the top through placement on the lane's views |
| `make check-scan check-xprop check-slvt check-flat` | The project's own checks (scan shift, four-state reset, SLVT share, flat timing) |
| `signoff run signoff/trig_lane.toml` | The sign-off command at one level |

Results go to build/, which can be a link to a cache folder. Stages are redone
when the content of their inputs changes.
