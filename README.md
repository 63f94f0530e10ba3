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
run gives SIGNOFF PASS (run so_lane_full3, on its routed ECO database, and again
so_lane_full4 on the current RTL). The top's last whole sign-off run
(so_top_routed3, first pass) passed 24 checks, DRC and LVS among them, and
failed setup and hold slack, pin slew, one clock-pin slew and static IR drop.
A second pass since gave the readout FIFO four copies of its read select,
made the top's grid denser and added an ECO stage: routed again with no
violations, the flow reads -14.4 ps of setup at SS and -17.0 ps of hold at FF
on the extracted wires (top-finish-4), and -2.4 ps and -6.6 ps after one
round of the ECO stage (top-eco-1). Sign-off's slack, electrical, clocks and
ir checks on that database (so_top_eco1) read -2.4 ps of setup at SS and
-1.8 ps of hold at FF, 9 pins over the slew limit, and pass clocks (45.5 ps
at TT) and IR drop (1.42% VDD, 1.41% VSS); its other checks, DRC and LVS
among them, have not been run on the second pass. Each open item is listed
with its figure in signoff/pending and under Status below.

![Routed top: eight lanes in two mirrored rows about the spine](runs/trig_top_routed.png)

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
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; ir, slack, clocks, electrical, levels, record failed; levels passes since | so_top_routed3, so_top_levels |
| Top power (workload), lanes included | none | 260.5 mW | so_top_routed3 |
| Top setup slack, SS, extracted | 0 | -2.4 ps, 1 output (was -72.5 ps, 505 endpoints, first pass) | so_top_eco1, so_top_routed3 |
| Top hold slack, FF, extracted | 0 | -1.8 ps, 61 endpoints on sample inputs (was -26.1 ps, 323 endpoints, first pass) | so_top_eco1, so_top_routed3 |
| Top pin slew, SS | at most 320 ps | 350 ps, 9 pins over (was 420 ps, 232 pins) | so_top_eco1, so_top_routed3 |
| Top clock-pin slew at TT | at most 60 ps | 45.5 ps, pass (was 60.6 ps) | so_top_eco1, so_top_routed3 |
| Top static IR drop | at most 2.0% | 1.42% VDD, 1.41% VSS, pass (was 3.50% / 3.43% before the denser grid) | so_top_eco1, so_top_routed3 |
| Top router violations, DRC, LVS | none | 0, pass, pass; second pass 0 router violations, DRC and LVS not run | top-route-1, so_top_routed3, top-route-2 |
| Flat timing across both levels, SS setup / FF hold | 0 | -72.5 ps / -26.1 ps | flat-2 |
| Lane clock means against the top's (plan) | within 10 ps | +11.2 to +30.7 ps at SS | check-top-clock, top-finish-3 |
| Plain channels between lanes | at most 12 um | 11.664 um, every channel | check-top-floorplan on top-place-3 |
| Top aspect ratio | about 3.5:1 | 3.45:1 (731.376 x 212.220 um) | check-top-floorplan on top-place-3 |
| SLVT share per level | at most 28% | lane 0.3%, top 0.4% routed | check-slvt |
| Cells as placed, lane | about 28,000 | 27,560 | lane-unrotated, place |
| Cells as placed, top | about 15,000 | 14,504 placed, 21,536 after the ECO (hold buffers) | top-place-3, top-eco-1 |
| Cells as placed, whole design | about 239,000 | 234,984 (8 x 27,560 + 14,504) | as above |
| Sustained throughput | 128 samples a cycle | 128 (bench run workload) | so_top_routed3 |
| Loop latency | at most 12 cycles | 12, asserted in the bench | bench run latency |
| Mutants caught at the top, all / control | 85% / 70% | 30 of 30 / 20 of 20 | so_mut_rep |
| Mutants caught at the lane, all / control | 85% / 70% | 28 of 30 / 20 of 20 | so_lane_full3 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.4% | so_mut_rep |
| Four-state reset run, scan shift through every chain | pass | pass (both levels routed; 2 top, 2 lane and 16 wired lane chains) | check-xprop, check-scan |
| NCO registers once each (design review R12) | pass | pass | check-nco |

EDGE_SLOTS is 4. A trial at 3 synthesized 22,961 lane cells against 26,358 at
4, which would bring the design to about 207,000 cells, further from the
estimate, and the 84 um SRAMs no longer fit a 2:1 lane at 53%
(runs/trial-sizing.rst).

Runs are named as in runs/runs.csv, which gives each run's stage, slack,
overflow, router violations and area; runs/*.rst records each run that decided
something. The lane's sign-off figures are in runs/signoff.csv (recorded by run so_lane_full2 and matched by so_lane_full3).

The RTL is frozen at commit 8f1c2c8. It was first frozen at d9e6261. Two
changes came since, each for a report: the readout FIFO got a skid register,
because the top's flow read -41.0 ps at SS from rdo_ready into the 135 output
registers' load select (run top-cts-2, runs/top-readout-skid.rst, frozen again
at 6e1abde); and its one-hot read select became four copies, each driving a
quarter of the word, because the routed top missed setup by 72.5 ps at SS
through the one select's three buffer levels into the 135 sixteen-way selects
(run so_top_routed3, runs/top-read-select.rst). Later RTL changes need a reason
from a report, a review or a failing test.

## Status

Closed:

* Specification, interface and review table (doc/).
* Bit-exact Python reference model and generated test cases (model/,
  tests/gen_cases.py, tests/cases/).
* RTL of both levels at full size (rtl/).
* Self-checking testbench with ten runs (tb/trig_tb.sv), passing on the RTL
  and on the lane's netlists from random starts.
* Constraints by mode at both levels (flow/sdc/), the flow at both levels to
  GDS, with one clock ECO on the lane and a timing ECO stage at the top
  (top-eco-1).
* The top's whole sign-off run on its first routed database (so_top_routed3):
  function, netlists, equivalence, crossings, placement, grid, routing, LVS
  and DRC pass. On the second pass's ECO database, sign-off's clocks (45.5 ps
  at TT) and static IR drop (1.42% VDD, 1.41% VSS) pass (so_top_eco1).
* The top's floorplan check: plain channels 11.664 um (at most 12), aspect
  3.45:1 (about 3.5:1), on top-place-3 and on the routed top-finish-4.
* The lane partition's sign-off: SIGNOFF PASS (so_lane_full3).

Open, each listed in signoff/pending with its figure:

* Top timing on the routed database: the second pass reads -14.4 ps of setup
  at SS and -17.0 ps of hold at FF on the flow's own extraction (top-finish-4;
  the first pass's sign-off run read -72.5 ps and -26.1 ps, so_top_routed3).
  The finish stage leaves hold to the top's ECO stage (make eco), which left
  -2.4 ps of setup and -6.6 ps of hold after one round (top-eco-1; sign-off
  reads -2.4 ps and -1.8 ps, so_top_eco1), as the
  nets that it adds are timed without wires until they are routed
  (runs/top-read-select.rst).
* Pin slew: 9 pins over 320 ps at SS, up to 350 ps (so_top_eco1).
* Flat timing and the plan's clock bounds on the second pass (not rerun;
  first-pass figures in signoff/pending).
* Code shared with other stages: the top ECO stage's detailed-route count and
  fill block repeats flow/scripts/eco.tcl, finish.tcl and route.tcl; one proc
  in flow/scripts/load.tcl would rerun every stage of both levels, so it is
  left for a rebuild.
* The whole sign-off run of the second pass (DRC, LVS and the rest are not
  run on it yet).
* The plan's clock bounds: the lanes' flop means are 11 to 31 ps after the
  top's at SS once routed (10 ps), and any two flops of one level spread over
  66 ps at the top and 55 ps in a lane (40 ps).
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
| `make gds LEVEL=trig_top` | Runs the top to its routed database and GDS on the lane's views |
| `make eco LEVEL=trig_top` | Repairs the routed top on its extracted wires, routes the touched nets again, and writes 9_eco and its GDS, which sign-off reads |
| `make handoff LEVEL=trig_lane` | Writes GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode into build/trig_lane/handoff |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's checks (hours, outside CI) |
| `make check-scan check-xprop check-slvt check-flat check-nco` | The project's own checks (scan shift, four-state reset, SLVT share, flat timing, NCO registers) |
| `make check-top-clock LEVEL=trig_top` | Clock means and spread of the top and its lanes |
| `make check-top-floorplan LEVEL=trig_top` | Lane rows and orientations, plain channels at most 12 um, aspect about 3.5:1 |
| `signoff run signoff/trig_lane.toml` | The sign-off command at one level |

Results go to build/, which can be a link to a cache folder. Stages are redone
when the content of their inputs changes.
