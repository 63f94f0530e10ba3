Top rebuild, sixth attempt: the port budgets' reference and the ECO rounds
==========================================================================

runs/top-rebuild-5.rst left the rebuild (rel11-build, from an empty folder) at
the top's global route, with every ECO route stopping on DRT-1231. This record
routes that top, reads its hold before any change, finds why the sample inputs
still missed, and makes both ECO levels build. The figures of each run are in
runs/runs.csv.

The rebuilt top routed (rel11-3)
--------------------------------

``make eco LEVEL=trig_top`` in rel11's clone at 43d6835 resumed at the top's
detailed route (the stages before it were taken as built). The route reached
no violations in its 8th pass (13,106, 2,771, 1,907, 66, 13, 8, 8, 0) in
67.6 min on 10 threads, with a peak of 30.4 GB in its last pass. The finish
stage (52 s):

.. code-block:: none

   ss  setup WNS    0.0 ps                  hold WNS   -8.3 ps
   ff  setup WNS    0.0 ps                  hold WNS  -13.4 ps  TNS -130.9 ps
   standard cells 20,118

The ECO stage read setup at SS as +12.9 ps. At FF, 52 endpoints missed hold
before any change after routing (scripts in the scratch tree, SPEF read before
the constraints as the finish stage does):

.. code-block:: none

   class           within 5 ps   missing   worst     under -5 ps
   sample inputs       199          28     -13.4         4
   scan hops           187          24     -11.1         2
   lanes' outputs       15           0      +1.2         0
   other inputs          3           0      +2.9         0

The lanes' outputs, which missed on t24, met with the global route stage's
20 ps target. The target of -5 ps before any change was missed by 8.4 ps, on a
sample input.

Why the sample inputs missed
----------------------------

The 28 sample inputs are all of channels 2 and 3. Each lost 22 to 32 ps of
hold slack between the global route stage's reading and the routed one, while
the scan hops lost 0.1 to 11.7 ps. On smp2_data[125] into
lane_smp_data[381], the data path and the capturing register's clock differ
by under 5 ps between the two readings; the difference is the port budget's
reference.

The top's constraints count the port budgets from the register nearest the
mean clock arrival (flow/sdc/trig_top.sdc, flow_reference), and pick that
register from the arrivals of the moment at which they are read. The global
route stage read them before its first estimate, on clock nets without wire,
and took read_data[13]. Routed, that register's clock lands 18.2 ps after the
register nearest the routed mean at FF, which the finish stage and sign-off's
own session take. Every input's hold budget therefore read 18 ps better in the
stage than at sign-off. The earlier records' "sample inputs lost 11.7 ps from
estimate to routing" (est-t24) was read the same way and holds the same shift.

The stage now reads the constraints again after each estimate (15db394). Rerun
from the same tree in a copy of rel11's folder (t33-grt, 359 s): hold at FF
-0.4 ps, at SS 0.0 ps, setup met, 21,176 cells. Hold buffers by class
(scripts/hold_classes.py):

.. code-block:: none

                     rel11 (before)   t33 (after)
   sample inputs          880            1,906
   other inputs            72              107
   spine to lane            5                5
   lane to spine          550              550
   spine internal       1,200            1,200
   scan                   362              362
   all                  3,066            4,130

The 1,026 more sample-input buffers are the budget that sign-off asks for. The
scan hops keep their 0 ps target and are left to the ECO.

t33 routed
----------

The same top with that stage (t33, ``make eco LEVEL=trig_top`` at 4c7b638)
routed clean in its 14th pass (12,776, 3,001, 2,091, 69, 25, 8, 8, 3, 3, 3, 3,
2, 2, 0) in 75.2 min on 10 threads, beside rel11-3's ECO and the late change's
trials for its first passes. The finish stage (56 s):

.. code-block:: none

   ss  setup WNS    0.0 ps                  hold WNS    0.0 ps
   ff  setup WNS    0.0 ps                  hold WNS  -11.3 ps  TNS -108.4 ps

The ECO stage read setup at SS as +11.3 ps. At FF before any change (as above):

.. code-block:: none

   class           within 5 ps   missing   worst     under -5 ps
   scan hops           198          38     -11.3         6
   sample inputs         1           1      -1.8         0
   lanes' outputs        8           0      +0.2         0

The sample inputs, 28 short on rel11-3, are down to one at -1.8 ps. What
misses is the scan hops, which the stage repairs to 0 ps only: the worst,
lane_smp_data[340] into [357], lost 11.7 ps on rel11-3 as well, between
fourth-level branches of the tree whose routed arrivals shift against the
estimate by different amounts (runs/top-rebuild-5.rst). Figures of paths into
flops that capture from a lane (u_merge.pair_best, pair_lanes) include the
flow's extra 20 ps of lane margin (lane_hold.tcl). The target of -5 ps before
any change is missed by 6.3 ps, on scan hops alone.

The top's ECO on rel11-3
------------------------

The ECO stage changed 587 cells (160 buffers from the slew repair's 20%
margin, the rest mostly hold buffers for the 404 endpoints within the 5 ps
target) and routed 1,138 nets among the kept wires: 5,812, 363, 234, 3 and 0
violations, in 21.8 min, with no DRT-1231. After extraction, setup at SS read
+40.5 ps, but a scan hop (u_readout.return_data[119] into [118]) missed hold at
FF by 5.6 ps timed alone, and the Vt swaps that end the stage found nothing to
swap, so the stage failed.

Before the ECO that hop's launching register drove 21.1 fF and switched in
60.5 ps. The repair moved the hop behind a new hold buffer and its other loads
behind slew buffers; once routed, the register switched in 30.8 ps. While the
repair ran, the register's net still carried its whole extracted wire, since
a net that a repair splits keeps its parasitics until it is routed again, so
the repair read the register 30 ps slower than it became. The same mechanism
is behind the setup margin that the stage keeps (eco_setup_margin).

The stage now runs a second round on the first round's extracted wires
(4c7b638): it repairs again, routes what that round changes, and keeps the
database where nothing changes. A call to estimate one net's parasitics in
the session, which would have timed the split nets on their new shape,
crashed OpenROAD (est::estimate_parasitic_net, signal 11), so it is not used.

The late change (trig_lane_eco)
-------------------------------

On the rebuilt lane the late change's first route stopped on DRT-1231 in its
third pass (rel11-1). Of the 231 violations after the second pass, 96 were
between clock tree nets, which carry the tree's non-default rule, and the M1
and M2 rails, 59 of them outside the patch on wires that it did not touch. The
stop came on a scan flop's pin 5 um from one of them. Freeing the stopped
pins' nets moved the stop to the next flop (t32-lane-eco). With the rule taken
off the kept wires, as the top's ECO already did, the patch routed clean in
four passes (516, 80, 81, 0) and each repair round in four and one
(t32-lane-eco-2, 59495dc).

Sign-off of that build (so-t33-lane-eco) failed two items:

* setup at SS, -0.02 ps into history.violation_position[9], from
  register[257], which drives six patch loads at 133 ps of slew. Scan flops
  are dont_use, so the repair could not size or swap it;
* hold at SS on seven hops into history.ring[0].sram.write_data, by up to
  2.8 ps. The patch loads the history stage's gated clock: its gate's output
  switched 8.8 ps later and the branch landed 13.4 ps later at SS than on the
  closed lane, where these hops had 10.3 to 11.4 ps. They are outside the
  patch's endpoints, which the repair alone had looked at.

The repair rounds now end with a hold repair on every endpoint to a margin of
2 ps (under the closed lane's own 4.7 ps at FF, so that only paths that the
change moved are touched), and swap the launching scan register of any patch
endpoint under the setup target for its SLVT twin, which has the same
footprint, keeping a swap only where the endpoint gains and the register's own
hold paths keep the margin. In t32-lane-eco-3 two registers were swapped
(register[257] and [258], setup into the select stage 13.8 to 34.1 ps and 18.9
to 24.8 ps at the repair), the changed cells rose from 227 to 241 (limit 622),
and the routed level read +26.1 ps into the select stage at SS and +4.7 ps of
hold at FF.

The full sign-off at e3a11b2 (t33)
----------------------------------

t33's folder began as a copy of rel11's saved stages (the lane, and the top up
to its tree), with the late change's level from t32-lane-eco-3; every copied
stage's stamp matched the commit's inputs, so make took them as built. Once the
top's finish stage had run, ``SIGNOFF_RECORD=1 make signoff`` was started there
at e3a11b2 (17:44 UTC). It took the lane's stages and views as built and ran
beside the top's ECO:

.. code-block:: none

   lane-signoff         passed   704 s
   lane-mutant-proofs   passed   767 s
   lane-checks          passed    66 s
   lane-eco-build       passed     3 s  (taken as built)
   lane-eco-views       passed    56 s
   lane-eco-signoff     passed   686 s

The top's ECO, round 1, changed 394 cells (158 from the slew repair) and routed
752 nets again. Its route stopped in the third pass on DRT-1231 at
u_lane6/rst_n (a lane pin, 0.024 um wide on M5 at the lane's spine edge, as in
s17-eco); with that net freed it went on, but stood at 206 violations from its
5th pass to its 12th, 101 of them M2 shorts in the spine between x = 260 and
440 um. The fresh-session resume moved six hold buffers beside their drivers,
routed 309 nets again and reached none in six passes (3,104, 148, 85, 11, 11,
0). After round 1: setup at SS +15.2 ps, hold at FF -22.1 ps with the flow's
lane margin. Round 2 changed 34 cells and routed 62 nets again.
After round 2: setup at SS +37.8 ps, and timed alone as sign-off times them,
hold at FF +5.0 ps and setup at SS +33.6 ps, so the Vt swaps had nothing to do.
The stage took 5,678 s in all. The ECO changed 428 cells over both rounds,
against the under-200 target, and hold buffers by class after it were:
sample inputs 1,909, other inputs 107, spine to lane 5, lane to spine 558,
spine internal 1,201, scan 584 (4,364; 222 more on scan hops than at the
global route).

Sign-off and the project's checks at the top (t33-signoff):

.. code-block:: none

   top-eco-build        passed    44 s
   flat-timing          passed   622 s  setup +14.0 ps, hold +4.7 ps
   eco-flat-timing      passed   612 s  setup +14.0 ps, hold +4.7 ps
   top-checks           failed   check-top-clock: top flops spread over
                                 50.9 ps at FF, lane flops 32.6 ps (bound 15)
   trig_top             slack 30 of 30; clocks 9 of 10:
                        port_skew at SS 58.2 ps (at most 47.05 ps),
                        lane_smp_data[1006] at 528.1 ps against a mean
                        of 586.2 ps, 245 of 1,408 port registers over
   trig_top_eco         the same clocks failure

Both top runs then ended SIGNOFF FAIL with the clocks group alone failing:
trig_top 28 groups passed (drc in 2,935 s), trig_top_eco 29; setup at SS
+33.6 ps and +33.9 ps, hold +5.0 ps. The hand-offs of all four levels passed
their check. The run ended at 20:16 UTC with top-signoff, top-eco-signoff and
top-checks failed (runs/t33-signoff.txt is its log and the four sign-off
summaries). Its runs/signoff.csv, which holds the failing top runs' figures,
stays in the scratch clone: the README's table cites the released figures.

check-top-clock is the open ``top_clock_skew`` item, and the step's make
stopped at it, so the checks after it were run on their own with ``make -k``:
check-scan, check-slvt, check-top-floorplan, check-lane-edges and its selftest
passed. The port skew failure belongs to the rebuilt tree, which rel11's tree
stage built and which this attempt took unchanged: the sample registers aim
25 ps early at SS (early_input_offset), and 245 of the 1,408 port registers
land more than 47.05 ps from the mean, the earliest a sample register 58.2 ps
early. The released tree passed the same item in its sign-off runs.

runs/trig_top_rebuilt_t33.png is the rebuilt top after its ECO, streamed with
the late-change lane's layout (``make picture-of`` on t33's 9_eco.gds).

State and next
--------------

On main: the global route stage's budget reference, the top ECO's second
round, and the late change's rule drop, global hold repair and register swaps.
t33-build holds every level built at e3a11b2; the lane levels pass sign-off
there. Next:

* the top's tree: bring the early sample registers within the port skew limit
  (their target is 25 ps early at SS; up to 58.2 ps was built) and rerun from
  the tree stage, which redoes the global route, route and ECO (about 3 h);
* the scan hops: 6 routed hops under -5 ps at FF before the ECO, all between
  the tree's branches;
* the ECO's size (428 cells against 200): 158 of round 1's 394 are the slew
  repair's 20% margin on wires that are already extracted;
* the top ECO's route still meets DRT-1231 on a lane pin and stalls in the
  spine before its resume converges.
