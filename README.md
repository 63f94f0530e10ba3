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
`vio_pos` pins are now 12 bits wide, so every level is laid out again
(runs/relayout-r13.rst, runs/relayout-r14.rst, runs/relayout-r15.rst). The
lane and the late-change lane give SIGNOFF PASS (r13-lane-signoff,
r13-lane-eco-signoff, and again r15-lane-signoff, r15-lane-eco-signoff). The
top's route was clean in its ninth pass (r14-route), and the first round of
its ECO routed clean again (r15-eco1): on its extracted wires, setup is
+15.8 ps at SS and hold -3.1 ps at FF, every lane input is within the views'
80 ps (worst 75.6 ps, pin-slew-r15-eco1) and every register clock pin within
60 ps at TT (worst 52.4 ps, tt-clock-r15-eco1), but three pins read up to
344.3 ps against sign-off's 320 ps (slew-r15-eco1). The ECO's second round,
which repairs these, has not finished its route, and the top levels'
sign-off and flat timing have not run on the mended RTL, so no top layout of
it is signed off.

Sign-off of release 1.0: all four levels give SIGNOFF PASS in their release
runs on the released databases, and flat timing passes across both levels.
`make signoff` at 200b30a, resumed in r11's folder, gave SIGNOFF FAIL at both
top levels on pin slew and one clock pin's slew at TT (r12-signoff), so
release 1.1 was not declared (open items below).

## Targets and measured results

The figures are from release 1.0's databases (doc/integration.rst, Released
databases), built from the RTL before 9bce47a, except in the rows that name an
r13, r14 or r15 run, which come from the layout of the mended RTL. runs/signoff.csv holds
the recorded figures, and runs/runs.csv names every run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane / late-change lane | SIGNOFF PASS | PASS, release runs too | rec-lane-split, rel-lane-split, rec-lane-eco-split, rel-lane-eco-split |
| Sign-off of the mended RTL, lane / late-change lane | SIGNOFF PASS | PASS, +10.3 / +4.9 ps, 30.7 mW; PASS, +9.8 / +4.5 ps, 245 ECO cells | r13-lane-signoff, r15-lane-signoff, r13-lane-eco-signoff, r15-lane-eco-signoff |
| Sign-off, top / top with the late change | SIGNOFF PASS | PASS, release runs too | rec-top-p4swap, rel-top-p4, rec-top-eco-p4swap2, rel-top-eco-p4 |
| Clock, functional mode | 941 ps | 941 ps | rec-lane-split, rec-lane-eco-split, rec-top-p4swap, rec-top-eco-p4swap2 |
| Setup at SS / hold at FF, extracted: lane, late-change lane | 0 | +2.3 / +4.8 ps, +3.3 / +3.9 ps | rec-lane-split, rec-lane-eco-split |
| Setup at SS / hold at FF, extracted: top, top ECO level | 0 | +1.4 / +0.1 ps, both | rec-top-p4swap, rec-top-eco-p4swap2 |
| Flat timing, both levels, SS and FF, func and shift | 0 | +4.6 ps setup, +0.1 ps hold, with either lane | handoff-rel-top, handoff-rel-top-eco |
| Hand-off views, four levels | every view, SDCs read alone | check-handoff PASS | handoff-rel-lane, handoff-rel-lane-eco, handoff-rel-top, handoff-rel-top-eco |
| Lane budget split (lane's side + 10 ps) | holds | lane 29% in, 24% out; top headroom 48.0 / 51.0 ps | budgets-rel-1 |
| Lane mean less spine mean, SS | -62 to +31 ps | -20.9 to -14.6 ps | clock-rel-1 |
| Spread of one level's flops, FF | 15 ps | top 46.9 ps, open | clock-rel-1 |
| Late change, new or resized cells | at most 622 | 239 | rec-lane-eco-split |
| Static IR drop, lane / top | 1% / 2% | 0.35% / 1.42% | rec-lane-split, rec-top-p4swap |
| Clock-pin slew at TT | 60 ps | lane 47.0 ps, top passes; mended RTL after the top ECO's first round: top 52.4 ps | rec-lane-split, rec-top-p4swap, tt-clock-r15-eco1 |
| Pin slew at SS | 320 ps | passes at both levels in sign-off, which does not judge the lanes' input pins | rec-lane-split, rec-top-p4swap |
| Edges into the lanes at SS, each lane input against its view | 80 ps | release 1.0: not measured; mended RTL before the top's ECO: 8 of 1,408 over, worst 88.6 ps; after its first round: 0 over, worst 75.6 ps; after its last round: not yet measured | pin-slew-r14-final, pin-slew-r15-eco1 |
| Router violations, DRC, LVS | none | 0, pass, pass at every level | rel-lane-split, rel-lane-eco-split, rel-top-p4, rel-top-eco-p4 |
| Power (workload) | none | lane 30.6 mW, top with lanes 260.7 mW | rec-lane-split, rec-top-p4swap |
| Cells, whole design | about 239,000 | 235,420 placed (8 x 27,560 + 14,940); top 18,837 routed | lane-unrotated, top-place-5, top-eco-5-resume |
| Cells of the mended RTL, whole design | about 239,000 | 238,180 placed (8 x 27,744 + 16,228) | r13-lane-build, r13-grt |
| Top floorplan | channels 12 um, aspect 3.5:1 | 11.664 um, 3.45:1 | top-place-3 |
| SLVT share per level | 28% | lane 0.3%, top 0.7% | slvt-rel-1 |
| Throughput / loop latency | 128 samples / 12 cycles | 128 / 12 | rec-lane-split |
| Mutants caught, all / control: top, lane | 85% / 70% | 30 of 30 / 20 of 20; 28 of 30 / 20 of 20 | so_mut_hold2, rec-lane-split |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.5% | so_mut_hold2 |
| Reset, scan shift, NCO registers | pass | pass | xprop-fifo-1, scan-rel-1, nco-rel-1 |

EDGE_SLOTS is 4; at 3 the design would come to about 207,000 cells and the
SRAMs would no longer fit the lane (runs/trial-sizing.rst).

## Open items (signoff/pending)

* `mended_rtl_layout`: the RTL mended at 9bce47a is laid out again by `make signoff` (runs/relayout-r13.rst, runs/relayout-r14.rst, runs/relayout-r15.rst). The lane and the late-change lane give SIGNOFF PASS (r13-lane-signoff, r13-lane-eco-signoff, from an empty folder at f17d5ce; again r15-lane-signoff, r15-lane-eco-signoff), with 245 new or resized cells in the late change, and both lane hand-offs pass check-handoff (r13-handoffs, r15-lane-steps). The top's route was clean in its ninth pass (r14-route); its finish read setup -104.5 ps at SS and hold -8.2 ps at FF (r14-finish). The first round of its ECO routed clean (r15-eco1) and reads setup +15.8 ps and hold -3.1 ps, 0 of 1,408 lane inputs over the views' 80 ps (worst 75.6 ps, pin-slew-r15-eco1), no register clock pin over 60 ps at TT (worst 52.4 ps, tt-clock-r15-eco1) and 3 pins over 320 ps, worst 344.3 ps (slew-r15-eco1). The second round was stopped in its detailed route (r15-eco2); the stage now ends with Vt swaps of the drivers of loads over their slew limit (982a73b), which on a copy of 9_eco1 mended two of the three pins and failed on the third, 332.8 ps after its swap (slew-swap-r15-eco1). Neither top level has been signed off on the mended RTL, and flat timing, the top's own checks and the top hand-offs have not run on it.
* `top_clock_skew`: at FF the top's flops spread over 46.9 ps and the lanes' over 38.6 ps, against 15 ps for a scan hop without a hold buffer; the lane means meet their bounds (clock-rel-1). The top rebuilt at 4f6a4b4 spreads over 33.5 ps and its lanes over 30.2 ps (t36-clock); routed at a35979f, before its ECO, over 46.6 ps and 29.6 ps (r11-clock); after its ECO at 200b30a, over 46.7 ps and 29.7 ps (r12-signoff).
* `rebuild_release`: `make signoff` does not yet rebuild the design to every own check. At 200b30a (the RTL before 9bce47a), resumed on r11's folder (an empty folder at a35979f; runs/top-rebuild-9.rst), the lane levels gave SIGNOFF PASS, the top's ECO now routes every net again and was clean in its 7th and 8th passes (r12-eco-1, r12-eco-2), and flat timing passed at both top levels (+13.8 ps setup, +4.0 ps hold; r12-flat). Both top levels give SIGNOFF FAIL on two items: pin slew, 15 to 18 scan-enable pins in the readout FIFO over 320 ps (worst 395.1 ps at u_readout.u_fifo.u_out_gate.gate/SE, on nets that the finish stage already left over the limit and the ECO's repair did not mend), and clock-pin slew at TT, 67.4 ps against 60 ps at one register (u_readout.u_fifo.read_select[42]) (r12-signoff, r12-slew). check-top-clock fails as `top_clock_skew` says. The top's ECO now buffers the loads that its repair leaves over their slew limit on the extracted wires (c9b6f31) and moves a register clock pin over 72 ps at SS onto a nearer leaf (9c5a8bb, aad853d); the first round of r15's ECO routed with both, and its extracted wires keep every register clock pin within 60 ps at TT but leave three pins over 320 ps, which the second round repairs (r15-eco1, slew-r15-eco1). Release 1.0 comes from the databases that earlier commits built (doc/integration.rst, Released databases).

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
