Status history
==============

The project's status as the README gave it before release 1.0, kept as it was
written: the fourth pass's figures, how the closing runs came about, and what
was closed and open at each point. The README now gives only the released set.

All four levels give SIGNOFF PASS in their release runs on the fourth pass's
databases: the lane partition (rel-lane-1), the top (rel-top-p4), the lane
after the late change (rel-lane-eco-2) and the top with that lane
(rel-top-eco-p4). runs/signoff.csv holds the figures of exactly that set,
written by the runs with --record (so_lane_full5, rec-lane-eco-1,
rec-top-p4swap, rec-top-eco-p4swap2), and flat timing across both levels
passes with either lane (flat-p4-topref, flat-p4-eco-topref). Release 1.0 is
*not declared*, and the design is not signed off as one rebuild: those
databases were built by earlier commits of the flow (the top's stages to its
finish by commit eb90354 on the lane of so_lane_full5, its ECO by a6d7d06, its
hold swaps by 5249077), and ``make signoff`` at the current commit builds a
different lane and top. Its second run (e2e-2, in the clean clone of e2e-1,
whose build folder held the lane and the top up to its finish from the same
flow) passed every lane step but the reset check, which stopped at compile
and has been fixed since (xprop-fifo-1): the lane and the lane after the late
change give SIGNOFF PASS in their record and release runs (rec-e2e-lane,
rel-e2e-lane, rec-e2e-lane-eco, rel-e2e-lane-eco), and a lane built from an
empty folder has that lane's netlist, placement and routed DEF byte for byte
(empty-lane-1). The top's ECO
route ended its 12 passes at 5 violations, and the rerouting of their nets in
the same session stopped with an error, so the rebuilt top levels have no
sign-off yet (runs/top-closure.rst). The plan's clock bounds stay missed
(signoff/pending).

Targets and measured results
----------------------------

Closed design:

::

    | Target (specification) | Limit | Measured | Run |
    |---|---|---|---|
    | Clock, functional mode | 941 ps | 941 ps in every run | all |
    | Lane whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable, outline 14,873 um2 within the frozen 14,850 to 14,900 | so_lane_full5 |
    | Lane release run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | rel-lane-1 |
    | Lane setup slack, SS, extracted | 0 | +2.3 ps | so_lane_full5, rel-lane-1 |
    | Lane hold slack, FF, extracted | 0 | +4.8 ps | so_lane_full5, rel-lane-1 |
    | Lane clock-pin slew at TT | at most 60 ps | 47.0 ps | so_lane_full3 |
    | Lane clock skew, any two flops | at most 40 ps (plan) | 43.7 ps, open | check-top-clock on top-finish-6 |
    | Lane router violations, DRC, LVS | none | 0, pass, pass | so_lane_full5 |
    | Lane static IR drop | at most 1.0% | 0.35% (2.5 mV) | so_lane_full3 |
    | Lane power (workload) | none | 30.6 mW, SRAMs at the specification's figures | rel-lane-1 |
    | Lane utilization | 53% | 53.0% placed, 55.4% routed | lane-unrotated, so_lane_full2 |
    | Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable, fourth pass after its ECO and hold swaps; the --record run before it failed only levels | so-top-p4swap2, rec-top-p4swap |
    | Top release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, figures equal to the record | rel-top-p4 |
    | Top power (workload), lanes included | none | 260.7 mW | so-top-p4swap2 |
    | Top setup slack, SS, extracted | 0 | fourth pass after its ECO: met at every corner in sign-off; +1.4 ps at SS timed alone, +26.6 ps with both corners loaded on the flow's extraction; routed before the ECO -50.1 ps | rec-top-p4swap, hold-swap-1, top-eco-5-resume, top-finish-6 |
    | Top hold slack, FF, extracted | 0 | fourth pass: met in sign-off after five Vt swaps (+0.1 ps at FF alone on the flow's extraction); -5.2 ps on 4 of 10,815 endpoints before them | rec-top-p4swap, hold-swap-1, rec-top-p4 |
    | Top hold buffers (scripts/hold_classes.py) | none | fourth pass 1,418 at global route, 2,492 after its ECO (sample inputs 1,579, scan 505); the second pass had 3,209 at the tree stage; the rebuild's routed top 1,629 (sample inputs 783, scan 511) | top-grt-8, top-eco-5-resume, top-cts-5, hold-classes-e2e |
    | Top pin slew, SS | at most 320 ps | met: every electrical item passes on the fourth pass after its ECO (second pass: 350 ps on 9 pins) | rec-top-p4, so_top_eco1 |
    | Top clock-pin slew at TT | at most 60 ps | clocks check passes on the fourth pass | rec-top-p4swap |
    | Top static IR drop | at most 2.0% | 1.42% VDD, 1.41% VSS, pass | rec-top-p4swap |
    | Top router violations, DRC, LVS | none | fourth pass: 0 after the resumed ECO route; LVS pass; DRC as in the status above | top-eco-5-resume, rec-top-p4swap |
    | Flat timing across both levels, SS setup / hold SS and FF, func and shift | 0 | fourth pass after its hold swaps: +4.6 ps / +9.9 ps and +0.1 ps, PASS in 6 sessions, budgets counted from the top's own reference register as in its sign-off (runs/top-closure.rst); counted from all registers, lanes included, it read -17.9 ps at FF | flat-p4-topref, flat-p4-eco |
    | Lane clock means against the top's (plan) | within 10 ps | fourth pass routed: -16.9 to -11.4 ps at SS, -10.0 to -5.5 ps at FF; lane pins within 5.5 ps of each other (25.9 ps in the third pass) | check-top-clock on top-finish-6 |
    | Any two flops of the top (plan) | within 40 ps | 56.5 ps at SS, 45.0 ps at FF | check-top-clock on top-finish-6 |
    | Plain channels between lanes | at most 12 um | 11.664 um, every channel | check-top-floorplan on top-place-3 |
    | Top aspect ratio | about 3.5:1 | 3.45:1 (731.376 x 212.220 um) | check-top-floorplan on top-place-3 |
    | SLVT share per level | at most 28% | lane 0.3%, top 0.6% routed | check-slvt, top-finish-6 |
    | Cells as placed, lane | about 28,000 | 27,560 | lane-unrotated, place |
    | Cells as placed, top | about 15,000 | 14,940 placed, 17,595 routed, 18,837 after the fourth pass's ECO | top-place-5, top-finish-6, top-eco-5-resume |
    | Cells as placed, whole design | about 239,000 | 235,420 (8 x 27,560 + 14,940) | as above |
    | Sustained throughput | 128 samples a cycle | 128 (bench run workload) | rel-lane-1 |
    | Loop latency | at most 12 cycles | 12, asserted in the bench | bench run latency |
    | Mutants caught at the top, all / control | 85% / 70% | 30 of 30 / 20 of 20 | so_mut_hold2 |
    | Mutants caught at the lane, all / control | 85% / 70% | 28 of 30 / 20 of 20; the two survivors (idle SRAM reads) equal the design at every lane port while rdo_valid is high, by proof (make check-mutants) | so_lane_full5, mut-equiv-1 |
    | Coverage, lines / branches | 90% / 90% | 99.4% / 98.5% | so_mut_hold2 |
    | Four-state reset run, scan shift through every chain | pass | pass, the readout FIFO elaborated by Yosys since Icarus 13 cannot compile it (the run had stopped at compile since commit 8f1c2c8, e2e-2); scan: both levels routed, 2 top, 2 lane and 16 wired lane chains | xprop-fifo-1, check-scan |
    | NCO registers once each (design review R12) | pass | pass | check-nco |


Late change, as an ECO on the closed lane:

::

    | Target (specification) | Limit | Measured | Run |
    |---|---|---|---|
    | Lane ECO whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, figures recorded | rec-lane-eco-1 |
    | Lane ECO release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, figures equal to the record | rel-lane-eco-2 |
    | New or resized cells (eco_cells) | under 2% of 31,114, at most 622 | 239 (237 new, 2 resized) | rec-lane-eco-1 |
    | Outline, pins and pin order | unchanged | unchanged (frozen check) | rec-lane-eco-1 |
    | Lane ECO setup / hold slack | 0 | +3.3 ps at SS / +3.9 ps at FF | rec-lane-eco-1 |
    | Select stage setup at SS | 0 | +21.6 ps | lane-late-eco-3 |
    | Bench with the new runs, mutants, coverage | as the closed lane | 12 of 12 runs, 28 of 30 and 20 of 20, 100% and 99.4% | ecobench-lane2 |
    | Top ECO whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen included, figures recorded: setup +1.40 ps, hold +0.05 ps, power 260.9 mW | rec-top-eco-p4swap2 |
    | Top ECO release run | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | rel-top-eco-p4 |
    | Flat timing with the ECO lane | 0 | +4.6 ps setup at SS, +9.9 ps / +0.1 ps hold at SS / FF, PASS in 6 sessions | flat-p4-eco-topref |
    | Hand-off views, both top levels | every view, SDC reading alone | check_handoff PASS, 29 views and 6 SDCs each (one SDC per mode and corner) | handoff-p4-top-3, handoff-p4-top-eco-3 |


EDGE_SLOTS is 4. A trial at 3 synthesized 22,961 lane cells against 26,358 at
4, which would bring the design to about 207,000 cells, further from the
estimate, and the 84 um SRAMs no longer fit a 2:1 lane at 53%
(runs/trial-sizing.rst).

Runs are named as in runs/runs.csv, which gives each run's stage, slack,
overflow, router violations and area; runs/\*.rst records each run that decided
something. runs/signoff.csv holds the sign-off figures of the four levels of
the fourth pass, recorded by so_lane_full5, rec-lane-eco-1, rec-top-p4swap and
rec-top-eco-p4swap2, and matched by the four release runs.

The RTL is frozen at commit 65af57d. It was first frozen at d9e6261. Three
changes came since, each for a report: the readout FIFO got a skid register,
because the top's flow read -41.0 ps at SS from rdo_ready into the 135 output
registers' load select (run top-cts-2, runs/top-readout-skid.rst, frozen again
at 6e1abde); its one-hot read select became four copies, each driving a
quarter of the word, because the routed top missed setup by 72.5 ps at SS
through the one select's three buffer levels into the 135 sixteen-way selects
(run so_top_routed3, runs/top-read-select.rst, frozen again at 8f1c2c8); and
the skid register's valid bit became four copies for the output select, because
the one bit through 73 loads missed setup at rdo_data[127] by 2.4 ps (run
so_top_eco1, runs/top-closure.rst). Later RTL changes need a reason from a
report, a review or a failing test. The late change is not an RTL change: it
is a patch in eco/ that make applies to a copy (make eco-source).

Status
------

Closed:

* Specification, interface and review table (doc/), the late change settled
  in them with its review cases L1 to L5.
* Bit-exact Python reference model and generated test cases (model/,
  tests/gen_cases.py, tests/cases/).
* RTL of both levels at full size (rtl/).
* Self-checking testbench with ten runs (tb/trig_tb.sv), passing on the RTL
  and on the lane's netlists from random starts.
* Constraints by mode at both levels (flow/sdc/), the flow at both levels to
  GDS, with one clock ECO on the lane and a timing ECO stage at the top.
  Both SDCs leave clk undriven for timing views.
* The lane partition's sign-off: SIGNOFF PASS (so_lane_full5), its figures
  recorded in runs/signoff.csv, and its release run (rel-lane-1).
* The lane's two surviving mutants are shown equal to the design at every
  lane port while rdo_valid is high (runs/lane-mutants.rst, make
  check-mutants); they stay listed as survivors.
* The top's floorplan check: plain channels 11.664 um (at most 12), aspect
  3.45:1 (about 3.5:1), on top-place-3 and on the routed top-finish-4.
* Flat timing stitches each boundary net's top and lane parasitics into one
  net, and fails where a driver is left without them
  (runs/flat-boundary-parasitics.rst). It counts the port budgets from the
  top's own reference register, as the top's sign-off and hand-off do, and
  leaves scan_en free in shift so that every register is timed; it passes on
  the fourth pass with the closed lane and with the ECO lane (flat-p4-topref,
  flat-p4-eco-topref).
* Hand-off views by make handoff, checked by make check-handoff
  (doc/integration.rst), on the fourth pass's databases at all four levels
  (handoff-p4-lane, handoff-p4-lane-eco; the top levels again with one SDC
  per mode and corner, handoff-p4-top-3, handoff-p4-top-eco-3).
* The late change's patches, model and bench: both ECO levels pass bench,
  coverage and mutants on the patched copy (runs/eco-bench.rst), and CI runs
  the lane ECO level's bench.
* The lane as the flow at this commit rebuilds it: SIGNOFF PASS in a whole
  run and in its release run (so-clean-lane-1, rel-clean-lane-1), and the
  late change on it with its record and release run (rec-clean-lane-eco-1,
  rel-clean-lane-eco-1), 228 new or resized cells against 622. The same
  databases passed again inside e2e-1.
* The top's fourth pass: ECO route with no router violations
  (top-eco-5-resume), hold swaps (hold-swap-1), figures recorded in
  runs/signoff.csv (rec-top-p4swap), SIGNOFF PASS in a whole run that
  compares them (so-top-p4swap2) and in its release run (rel-top-p4).
* The late change as an ECO on the closed lane: SIGNOFF PASS with its record
  and its release run (rec-lane-eco-1, rel-lane-eco-2), 239 new or resized
  cells against 622 (runs/lane-late-change-eco.rst), and the top with that
  lane: SIGNOFF PASS with its record and its release run (rec-top-eco-p4swap2,
  rel-top-eco-p4).
* The top's ECO stage keeps hold buffers on their drivers' side of a lane,
  caps each detailed route at 12 passes and resumes a stopped one in a fresh
  session, rerouting its violations' nets with their hold buffers beside their
  drivers, and ends with the Vt swaps at FF alone, so that make gives the
  database that sign-off times (runs/top-closure.rst).
* The lane and the lane after the late change as e2e-2 rebuilt them: SIGNOFF
  PASS in record and release runs (rec-e2e-lane, rel-e2e-lane,
  rec-e2e-lane-eco, rel-e2e-lane-eco; +4.0 ps setup and +3.8 ps hold, 228 ECO
  cells), hand-offs checked (handoff-e2e-lane), and a lane built from an empty
  folder with the same netlist, placement and routed DEF byte for byte
  (empty-lane-1).
* Hand-off SDCs are written one mode and corner a session, as sign-off reads
  them; read alone with the hand-off netlist and SPEF they give sign-off's
  slack at the top (+1.4 ps setup at SS, +0.1 ps hold at FF, hcmp-p4c) and at
  the lane (hcmp-e2e-lane).
* The four-state reset check runs again: Icarus 13 cannot compile the readout
  FIFO's RTL, so the check elaborates that module alone in Yosys and runs the
  rest as written (xprop-fifo-1).

Open, each listed in signoff/pending with its figure:

* The plan's clock bounds: every lane lands 11.4 to 16.9 ps before the top's
  flop mean at SS (bound 10 ps), and the top's flops spread over 56.5 ps and
  one lane's over 43.7 ps (bound 40 ps; check-top-clock on top-finish-6). The
  register tree's leaf stages take the top's spread at FF from 44.7 to 27.7 ps
  at global route, not at SS (top-grt-p5-1). Routed in e2e-1's top, they
  did not help: lanes -12.8 to -23.5 ps at SS, top flops 62.7 ps at SS and
  47.6 ps at FF (clock-e2e-finish). Sign-off and flat timing of the fourth
  pass pass with its offsets; no replacement bound has been derived.
* One make signoff end to end, and release 1.0. e2e-2's top ECO route ended
  on five M6 shorts where the global route dropped from M7 to M6 in a routing
  cell that straddles a lane's edge, and its resume on 330 (e2e-2-resume). The
  flow now keeps layer changes out of those cells (make check-lane-edges: PASS
  on the new global route, FAIL on e2e-2's guides), gives the sample registers
  leaves of their own, times the flow's port budgets from sign-off's FF
  reference, estimates the global route at a layer RC fitted to e2e-2's
  extraction, caps the top's detailed route at 20 passes with a resume, and
  routes only the ECO's changed nets (runs/top-convergence.rst). Rebuilt from
  its floorplan on e2e-2's lanes (runs s17-\*), the top routed to no violations
  in 31 passes (163 minutes) with setup met at SS, but hold read -25.7 ps at FF:
  the routed register tree's leaves arrive up to 38.7 ps later than the global
  route estimated, so its ECO changed 808 cells, not the fewer than 200 aimed
  at, and its route of the changed nets went 7,430, 962, 8,299 and 1,819
  violations in its first four passes (s17-eco, stopped). No run of this flow
  has a sign-off at the top levels, and release 1.0 waits on one make signoff
  at one commit.

The sign-off command's checks are its own; where the project checks a target
that the command does not measure, the script is named in the table above.
