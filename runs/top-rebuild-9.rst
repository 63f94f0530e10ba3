Top rebuild, ninth attempt: the ECO routes the whole top again
=============================================================

runs/top-rebuild-8.rst left r11's rebuild at a35979f with both lane levels
signed off and the top routed clean, but the top's ECO stopped three times on
DRT-1231 at pins of nets that it had not touched, and wrote no database for
make's resume. This record counts what the ECO's route among kept wires does,
changes the ECO to route every net again, and runs the same
``SIGNOFF_RECORD=1 make signoff`` at the commit with that change in r11's
folder, so that every stage up to the top's finish is taken from r11. The
figures of each run are in runs/runs.csv.

What the route among kept wires does
------------------------------------

The ECO's round 1 was run up to its detailed route and saved (the stage's
script cut before the route, on r11's 8_final, in a scratch folder: the same
493 changed cells and 948 nets as r11's ECO). From that database:

* **e1-r11** (14 threads): the router's own schedule, capped after its second
  pass, went 6,509 and 374 violations in 24 minutes, the same figures as
  r11's ECO. Its wires were compared net by net with the saved database: of
  the 25,338 nets with kept wires, only the 68 clock nets whose tree rule had
  come off (``drop_kept_rules``) had other wires afterwards. Every one of the
  374 violations lies on a net that the ECO freed: 240 against a kept net, 61
  against a supply and 73 among freed nets. Four freed nets were still
  unrouted.
* **t1b-r11** (7 threads): two more capped passes of the same schedule on
  e1-r11's result, in a fresh session, went from 374 to 349 and stayed at
  349.
* **step-r11** (7 threads): the router's single steps
  (``detailed_route -single_step_dr``, then ``drt::detailed_route_step_drt``)
  are no way round. A first step in rip-up mode 1 ripped every net up (52,093
  violations at 80%, stopped by hand); in mode 3 it ended on 11,143, against
  the schedule's 6,509. A repair step in mode 0 on e1-r11's routed result
  reported 0 violations in 0 s: a fresh session holds no markers, so that
  count means nothing.

So the first two passes keep every kept wire and squeeze the freed nets in
among them, and at this size they leave hundreds of violations against the
kept wires. The third pass, which stopped with DRT-1231 in r11's ECO at the
start and in eco-free-r11 after freeing 1,743 more nets, is the first that
may rip a kept net up; the stopped pins belonged to nets that the first two
passes had left alone. The router's reason for losing those pins' access
points was not found: its source is not on the machine and its log names
only the pin.

``signoff help closing`` (section asap7) gives the same remedy for DRT-1231
in an ECO on a routed block: destroy the stopped nets' wires too, or destroy
every wire and keep the guides. The first is what the ECO did, and the next
pin stopped it each time (r11's ECO, eco-free-r11).

The change (200b30a)
--------------------

* The ECO takes the wire off every signal and clock net after its global
  route and routes the whole top in detail, with the route stage's cap of 20
  passes (``eco_route_passes`` is now ``route_passes``). The tree's rule stays
  on the clock nets, as in the route stage. A route that stops on violations
  still resumes in a fresh session on the nets of its report.
* Every stop of the ECO's route now writes 9_eco_failed.odb, so that the
  resume runs on a DRT-1231 stop too, rather than failing on a missing file.

The cost is a whole detailed route in each ECO round (r11's route of the
finished placement: 65.0 min on 10 threads, clean in its 8th pass), against
the three stopped attempts of about 25 minutes each in r11's ECO. The ECO
still changes 493 cells in its first round, against the target of 200.

The run at 200b30a (r12)
------------------------

``SIGNOFF_RECORD=1 make signoff`` in r11's clone at 200b30a, on r11's build
folder, from 09:12 UTC. Every stage up to the top's finish kept its stamp, so
the lane steps took seconds (their sign-off runs ran again: trig_lane SIGNOFF
PASS in 831 s, trig_lane_eco in 767 s, beside the top) and the top began at
its ECO.

* **The ECO** (r12-eco-1, r12-eco-2; 10 threads). Round 1 made the same 493
  changes as r11's and routed all 25,838 nets clean in its 7th pass
  (13,049, 3,062, 2,008, 82, 17, 17, 0) in 80.1 min, at a peak of 33.4 GB:
  setup +23.3 ps at SS and hold -3.8 ps at FF on its wires. Round 2 changed
  64 more cells and routed all 26,286 nets clean in its 8th pass in
  78.7 min: setup +35.9 ps and hold +4.0 ps in the stage's two-corner session;
  timed alone, hold at FF +4.0 ps (no Vt swap needed) and setup at SS
  +13.9 ps. The top-build step took 10,133 s. The ECO's rounds changed 493 and 64
  cells, against the target of 200.
* **Own checks at the top** (top-checks, on 9_eco): scan shift, SLVT (1.2% of
  24,234 cells), the top floorplan, the lane-edge check (no layer change at a
  lane edge) and its self-test pass; check-top-clock fails at FF, top flops
  over 46.7 ps and lanes over 29.7 ps against 15 ps (top_clock_skew).
* **Flat timing** (flat-timing, both levels' final netlists and extracted
  wires): PASS, worst setup +13.8 ps (SS, func) and worst hold +4.0 ps (FF).
  Through lane pins the worst setup is +22.0 ps, into lane 5's first scan
  flop; r11's top before its ECO read +3.2 ps there and t36's -12.2 ps.
* **Sign-off at the top levels** (top-signoff, top-eco-signoff, 5 cores
  each): both give SIGNOFF FAIL, on the same two items at both levels.

  - *electrical, pin slew*: 15 pins over 320 ps at SS and TT, 18 at FF, all of
    them scan-enable pins in the readout FIFO, worst 395.1 ps at SS at
    u_readout.u_fifo.u_out_gate.gate/SE. These nets are driven by BUFx16f
    slew buffers with 32 or 33 loads. r11's 8_final already had the same pins
    over the limit (383.6 ps at worst, with 30-odd more pins), and the ECO's
    repair at the limit found 3 slew violations in round 1 and 1 in round 2
    and inserted no buffer for them (r12-slew). So the whole route did not
    cause these misses; the ECO's repair did not mend them, and why was not
    found in this run.
  - *clocks, clock-pin slew at TT*: 67.4 ps against 60 ps at one register,
    u_readout.u_fifo.read_select[42]/CLK, in both modes. Nothing in the ECO
    repairs clock nets, and the whole route drew this leaf again.

  Every other applicable item passed: trig_top 27 passed, trig_top_eco 28
  (the frozen table among them), slack (30 of 30 items) and DRC included; the
  runs took 4,852 and 4,868 s.
* **Hand-offs.** The lane's, the late-change lane's and the top's hand-offs
  passed check-handoff (the top's in 1,487 s); the top ECO level's was still
  running when this record was written.
* **runs/signoff.csv.** The run wrote its figures to that file in its clone.
  They are not committed, since the top levels failed and the file holds the
  released figures that the README cites.

runs/trig_top_rebuilt_r12.png is the top after this ECO (``make picture-of``
on the trig_top level's 9_eco.gds).

State and next
--------------

On main: the ECO's whole route and the failed database on every stop
(200b30a). r11's folder now holds every level at 200b30a's stamps. Next:

* the scan-enable nets of the readout FIFO that the finish stage leaves over
  the pin slew limit, and that the ECO's repair leaves as they are (r12-slew);
* the clock-pin slew at TT at one register after the ECO's whole route;
* then the same command at the commit with those fixes, which resumes at the
  top's ECO (or earlier, if the fix is in an earlier stage), and the release
  runs at the top levels;
* still open: the ECO's size (493 and 64 cells in its rounds, against 200), hold at FF before it
  (-13.0 ps against -5 ps), and top_clock_skew.
