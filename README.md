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

The design is **not signed off**. The lane partition is signed off: its whole sign-off
run gives SIGNOFF PASS (run so_lane_full3, on its routed ECO database). The top
is placed and has its clock tree but is not routed, so its layout and timing
checks, flat timing across both levels and the late change are open (see
Status and signoff/pending).

## Targets and measured results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 941 ps | 941 ps in every run | all |
| Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | so_lane_full3 |
| Lane setup slack, SS, extracted | 0 | +2.3 ps | so_lane_full3 |
| Lane hold slack, FF, extracted | 0 | +4.8 ps | so_lane_full3 |
| Lane clock-pin slew at TT | at most 60 ps | 47.0 ps | so_lane_full3 |
| Lane clock skew, any two flops | at most 40 ps (plan) | 43.5 ps, open | so_lane_full3 |
| Lane router violations, DRC, LVS | none | 0, pass, pass | so_lane_full3 |
| Lane static IR drop | at most 1.0% | 0.35% (2.5 mV) | so_lane_full3 |
| Lane power (workload) | none | 30.6 mW, SRAMs at the specification's figures | so_lane_full3 |
| Lane utilization | 53% | 53.0% placed, 55.4% routed | lane-unrotated, so_lane_full2 |
| Top setup slack, SS, placed | at least -47 ps (trial) | -12.1 ps | top-place-1 |
| Top, routed and extracted | 0 | not run (top not routed) | |
| Flat timing across both levels | 0 | not run (top not routed) | |
| Channels between lanes | at most 12 um | 11.988 um | top-place-1 |
| Top aspect ratio | about 3.5:1 | 3.43:1 (731.4 x 213.3 um) | top-place-1 |
| SLVT share per level | at most 28% | lane 0.3%, top 0.2% | check-slvt |
| Cells as placed, lane | about 28,000 | 27,560 | lane-unrotated, place |
| Cells as placed, top | about 15,000 | 14,956 | top-place-1 |
| Cells as placed, whole design | about 239,000 | 235,436 (8 x 27,560 + 14,956) | as above |
| Sustained throughput | 128 samples a cycle | 128 | bench run workload |
| Loop latency | at most 12 cycles | 12, asserted in the bench | bench run latency |
| Mutants caught at the top, all / control | 85% / 70% | 30 of 30 / 20 of 20 (seed 2 too) | so_mut3, so_mut_seed2_arm |
| Mutants caught at the lane, all / control | 85% / 70% | 28 of 30 / 20 of 20 | so_lane_full3 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.4% | bench-rtl.rst |
| Four-state reset run, scan shift through every chain | pass | pass (lane routed, top placed) | check-xprop, check-scan |

EDGE_SLOTS is 4. A trial at 3 synthesized 22,961 lane cells against 26,358 at
4, which would bring the design to about 207,000 cells, further from the
estimate, and the 84 um SRAMs no longer fit a 2:1 lane at 53%
(runs/trial-sizing.rst).

Runs are named as in runs/runs.csv, which gives each run's stage, slack,
overflow, router violations and area; runs/*.rst records each run that decided
something. The lane's sign-off figures are in runs/signoff.csv (recorded by run so_lane_full2 and matched by so_lane_full3).

The RTL is frozen at commit d9e6261 (the last change to rtl/). Later RTL changes
need a reason from a report, a review or a failing test.

## Status

Closed:

* Specification, interface and review table (doc/).
* Bit-exact Python reference model and generated test cases (model/,
  tests/gen_cases.py, tests/cases/).
* RTL of both levels at full size (rtl/).
* Self-checking testbench with ten runs (tb/trig_tb.sv), passing on the RTL
  and on the lane's netlists from random starts.
* Constraints by mode at both levels (flow/sdc/), the flow through placement at
  both levels, and the lane routed to GDS with one clock ECO.
* The lane partition's sign-off: SIGNOFF PASS (so_lane_full3).

Open, each listed in signoff/pending with its figure:

* The top's routing, GDS and whole sign-off run. After its clock tree the flow
  reads -41.0 ps at SS from rdo_ready to the load select of the 135 readout
  output registers (run top-cts-2), and the tree's hold buffers bring the top
  to 18,272 cells against the 15,000 estimate.
* Flat timing across both levels, and the plan's 40 ps skew bound inside the
  lane.
* The late change (the minimum run length N) as an ECO.

The sign-off command's checks are its own; where the project checks a target
that the command does not measure, the script is named in the table above.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, bench with coverage and mutants, lane flow through placement, early sign-off at both levels, floorplan checks |
| `make place LEVEL=trig_lane` | Runs the lane through synthesis, floorplan, power grid and placement; stages are `synth floorplan pdn place cts grt route finish` |
| `make views LEVEL=trig_lane` | Writes the lane's LEF and Liberty views for the top, one corner a session |
| `make eco LEVEL=trig_lane` | Runs the lane on to its clock ECO database and GDS |
| `make place LEVEL=trig_top` | Runs the top through placement on the lane's views |
| `make handoff LEVEL=trig_lane` | Writes GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode into build/trig_lane/handoff |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's checks (hours, outside CI) |
| `make check-scan check-xprop check-slvt check-flat` | The project's own checks (scan shift, four-state reset, SLVT share, flat timing) |
| `signoff run signoff/trig_lane.toml` | The sign-off command at one level |

Results go to build/, which can be a link to a cache folder. Stages are redone
when the content of their inputs changes.
