# Boracite-TRIG

Boracite-TRIG is the violation trigger of an eight-channel oscilloscope
acquisition ASIC, in the ASAP7 PDK at 1.0625 GHz (941 ps). Each of eight
identical lanes takes sixteen 8-bit samples a cycle, recovers its channel's
clock with a phase detector per edge slot, a PI loop filter and a 32-bit NCO,
flags edges that break the early, late or pulse-width limits, and keeps its
history in three SRAMs. The top decodes configuration packets, merges the
lanes' violations into one time-stamped trigger and arbitrates readout. The
lane is one hardened partition placed eight times under the top.

![Released top: eight lanes in two mirrored rows about the spine](runs/trig_top_routed.png)

**Release 1.0 is commit 9550afe.** Its views and figures come from the released databases that doc/integration.rst lists (section Released databases); CI passed on it (ci-dry-12).

Release 1.0 carries two RTL faults that 9bce47a mends. A deskewed violation
position outside -1024 to 1023 wrapped, so the trigger could take the wrong
edge and give a time stamp 2,048 units off, and `cmd_ready`, `rdo_valid` and
`trg_valid` could complete a transfer in the first cycle of reset. The lane's
`vio_pos` pins are now 12 bits wide, so every level was laid out again
(runs/relayout-r13.rst to runs/relayout-r16.rst). On that layout all four
levels give SIGNOFF PASS: the lane and the late-change lane (r13-lane-signoff,
r13-lane-eco-signoff, and again r15-lane-signoff, r15-lane-eco-signoff), the
top and the top with the late change (r16-top-signoff, r16-top-eco-signoff).
Flat timing passes at both top levels (r16-flat), every lane input is within
the views' 80 ps at SS (worst 70.0 ps, pin-slew-r16), and all four levels'
hand-off views pass check-handoff (r15-lane-steps, r16-handoffs). Its
databases were built in pieces, resumed from stage to stage over four runs,
and check-top-clock still fails on the spread of the flops' clock arrivals at
FF (open items below). The mended layout is not declared a release: doc/integration.rst
lists release 1.0's databases.

Sign-off of release 1.0: all four levels give SIGNOFF PASS in their release
runs on the released databases, and flat timing passes across both levels.

![Top of the mended RTL after its ECO (r16)](runs/trig_top_r16.png)

## Targets and measured results

The figures are from release 1.0's databases (doc/integration.rst, Released
databases), built from the RTL before 9bce47a, except in the rows that name an
r13 to r16 run, which come from the layout of the mended RTL. runs/signoff.csv holds
the mended layout's recorded figures (r15's lane runs and r16's top runs), and
runs/runs.csv names every run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane / late-change lane | SIGNOFF PASS | PASS, release runs too | rec-lane-split, rel-lane-split, rec-lane-eco-split, rel-lane-eco-split |
| Sign-off of the mended RTL, lane / late-change lane | SIGNOFF PASS | PASS, +10.3 / +4.9 ps, 30.7 mW; PASS, +9.8 / +4.5 ps, 245 ECO cells | r13-lane-signoff, r15-lane-signoff, r13-lane-eco-signoff, r15-lane-eco-signoff |
| Sign-off, top / top with the late change | SIGNOFF PASS | PASS, release runs too | rec-top-p4swap, rel-top-p4, rec-top-eco-p4swap2, rel-top-eco-p4 |
| Sign-off of the mended RTL, top / top with the late change | SIGNOFF PASS | PASS, +6.6 / +3.7 ps, 263.4 mW; PASS, +7.5 / +3.7 ps, 263.5 mW | r16-top-signoff, r16-top-eco-signoff |
| Clock, functional mode | 941 ps | 941 ps | rec-lane-split, rec-lane-eco-split, rec-top-p4swap, rec-top-eco-p4swap2 |
| Setup at SS / hold at FF, extracted: lane, late-change lane | 0 | +2.3 / +4.8 ps, +3.3 / +3.9 ps | rec-lane-split, rec-lane-eco-split |
| Setup at SS / hold at FF, extracted: top, top ECO level | 0 | +1.4 / +0.1 ps, both | rec-top-p4swap, rec-top-eco-p4swap2 |
| Flat timing, both levels, SS and FF, func and shift | 0 | +4.6 ps setup, +0.1 ps hold, with either lane; mended RTL: +10.3 / +3.7 ps, with the late-change lane +9.8 / +3.7 ps | handoff-rel-top, handoff-rel-top-eco, r16-flat |
| Hand-off views, four levels | every view, SDCs read alone | check-handoff PASS; mended RTL too | handoff-rel-lane, handoff-rel-lane-eco, handoff-rel-top, handoff-rel-top-eco, r15-lane-steps, r16-handoffs |
| Lane budget split (lane's side + 10 ps) | holds | lane 29% in, 24% out; top headroom 48.0 / 51.0 ps | budgets-rel-1 |
| Lane mean less spine mean, SS | -62 to +31 ps | -20.9 to -14.6 ps; mended RTL -18.4 to -10.2 ps | clock-rel-1, r16-top-checks |
| Spread of one level's flops, FF | 15 ps | top 46.9 ps, open; mended RTL: top 42.8 ps, lanes 47.2 ps, open | clock-rel-1, r16-top-checks |
| Late change, new or resized cells | at most 622 | 239 | rec-lane-eco-split |
| Static IR drop, lane / top | 1% / 2% | 0.35% / 1.42% | rec-lane-split, rec-top-p4swap |
| Clock-pin slew at TT | 60 ps | lane 47.0 ps, top passes; mended RTL: passes at all four levels | rec-lane-split, rec-top-p4swap, r15-lane-signoff, r15-lane-eco-signoff, r16-top-signoff, r16-top-eco-signoff |
| Pin slew at SS | 320 ps | passes at both levels in sign-off, which does not judge the lanes' input pins; mended RTL: passes at all four levels | rec-lane-split, rec-top-p4swap, r15-lane-signoff, r16-top-signoff |
| Edges into the lanes at SS, each lane input against its view | 80 ps | release 1.0: not measured; mended RTL, both top levels: 0 of 1,408 over, worst 70.0 ps | pin-slew-r16 |
| Router violations, DRC, LVS | none | 0, pass, pass at every level; mended RTL too | rel-lane-split, rel-lane-eco-split, rel-top-p4, rel-top-eco-p4, r15-lane-signoff, r15-lane-eco-signoff, r16-top-signoff, r16-top-eco-signoff |
| Power (workload) | none | lane 30.6 mW, top with lanes 260.7 mW; mended RTL: 30.7 mW, 263.4 mW | rec-lane-split, rec-top-p4swap, r15-lane-signoff, r16-top-signoff |
| Cells, whole design | about 239,000 | 235,420 placed (8 x 27,560 + 14,940); top 18,837 routed | lane-unrotated, top-place-5, top-eco-5-resume |
| Cells of the mended RTL, whole design | about 239,000 | 238,180 placed (8 x 27,744 + 16,228); top 24,307 routed | r13-lane-build, r13-grt, r16-eco |
| Top floorplan | channels 12 um, aspect 3.5:1 | 11.664 um, 3.45:1 | top-place-3 |
| SLVT share per level | 28% | lane 0.3%, top 0.7% | slvt-rel-1 |
| Throughput / loop latency | 128 samples / 12 cycles | 128 / 12 | rec-lane-split |
| Mutants caught, all / control: top, lane | 85% / 70% | 30 of 30 / 20 of 20; 28 of 30 / 20 of 20 | so_mut_hold2, rec-lane-split |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.5% | so_mut_hold2 |
| Reset, scan shift, NCO registers | pass | pass | xprop-fifo-1, scan-rel-1, nco-rel-1 |

EDGE_SLOTS is 4; at 3 the design would come to about 207,000 cells and the
SRAMs would no longer fit the lane (runs/trial-sizing.rst).

## Open items (signoff/pending)

* `top_clock_skew`: at FF the top's flops spread over 46.9 ps and the lanes' over 38.6 ps, against 15 ps for a scan hop without a hold buffer; the lane means meet their bounds (clock-rel-1). The top rebuilt at 4f6a4b4 spreads over 33.5 ps and its lanes over 30.2 ps (t36-clock); routed at a35979f, before its ECO, over 46.6 ps and 29.6 ps (r11-clock); after its ECO at 200b30a, over 46.7 ps and 29.7 ps (r12-signoff). The mended RTL's top after its ECO spreads over 42.8 ps and its lanes over 47.2 ps, 41.5 ps of it inside one lane (r16-top-checks).
* `rebuild_release`: `make signoff` does not yet rebuild the design to every own check in one run. The mended RTL's layout was built by its steps in four runs, each resumed on the folder of the last (r13 from an empty folder at f17d5ce, then r14 to r16; runs/relayout-r13.rst to runs/relayout-r16.rst). Every level gives SIGNOFF PASS, flat timing and the hand-offs pass, but check-top-clock fails as `top_clock_skew` says, so `make signoff` ends in a failure. A whole route of the top can also push a long M2 net with a weak driver over 320 ps, as round 1 of r15's ECO did (three pins, worst 344.3 ps, slew-r15-eco1) and round 2 in r16 did not; the ECO stage ends with Vt swaps for slew, which mend only a load a little over its limit (slew-swap-r15-eco1), and fails otherwise. At 200b30a, before the mend, both top levels gave SIGNOFF FAIL on pin slew and one clock pin's slew at TT (r12-signoff, r12-slew). Release 1.0 comes from the databases that earlier commits built (doc/integration.rst, Released databases).

## Using the repository

Tools on the PATH: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model, cases, bench with coverage and mutants, lane flow through placement, early sign-off, floorplan and budget checks |
| `make signoff` | Rebuilds every level from a clean checkout and runs sign-off and the project's checks (hours); `SIGNOFF_RECORD=1` records the figures |
| `make eco LEVEL=trig_top` | Builds a level to its final database (`trig_lane`, `trig_lane_eco`, `trig_top`, `trig_top_eco`) |
| `make handoff check-handoff LEVEL=...` | Writes and checks the hand-off views of a level |
| `make check-budgets check-top-clock LEVEL=trig_top` | Lane budget split and clock bounds on the databases in build/ |
| `make check-lane-pin-slew LEVEL=trig_top` | Slew at every lane input pin at SS against the lane view's limit, on 9_eco and its SPEF (`STAGE=4_place` for an earlier database) |

doc/flow.rst lists every flow command. Results go to build/, which can be a
link to a cache folder; stages are redone when their inputs' content changes.
The status history before the release is in runs/history.rst.
