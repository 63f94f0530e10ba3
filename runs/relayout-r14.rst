Layout of the mended RTL, second run (r14)
==========================================

r14 continues r13 (runs/relayout-r13.rst) in the same clone and build folder:
``SIGNOFF_RECORD=1 make signoff`` at d2f5ae3 from 03:03 UTC, begun again at
03:20 at 4412747, which runs the top's detailed route on 11 threads. Every
stage whose inputs had not changed since r13 was taken as built, so the run
began at the top's global route, which c9851a4 had changed. The figures of
each run are in runs/runs.csv.

The steps
---------

.. code-block:: none

   step               result
   lane build         taken as built (8 s)
   lane views         taken as built (10 s)
   lane sign-off      stopped at 03:53 with the mutant proofs, to leave the cores to the top's route
   top global route   956 s on 8 threads; the same database as r13's (r14-grt)
   top route          13,310 s on 11 threads, clean in its 9th pass (r14-route)
   top finish         about 2 min; setup -104.5 ps at SS, hold -8.2 ps at FF (r14-finish)
   top ECO, round 1   stopped in its detailed route (r14-eco1)

The lane sign-off and the other lane steps were stopped because every
``make signoff`` runs them again, and r13 had signed off the same lane
databases (r13-lane-signoff, r13-lane-eco-signoff). The driver was stopped
once the finish stage had written 8_final, and the ECO ran alone as
``make eco LEVEL=trig_top`` at dc11554, on 14 threads. It was stopped in its
detailed route, since a whole route of the top takes longer than this session
had left, and the finished top's databases are kept for the next run.

The global route and the detailed route
---------------------------------------

c9851a4 added a slew repair after each round's hold repair in the global
route stage, to mend the lane inputs that r13's stage left over the lane
views' 80 ps (pin-slew-r13-grt). In r14 that repair found nothing (0 nets
repaired), and the stage wrote the same database as r13's: 23,834 standard
cells, setup met at SS and hold -1.9 ps at FF on its estimate. Within the
stage's round, the nets of the hold buffers just moved keep their earlier
estimate, where grt-slew-r13's trial had read the final route's estimate.

The detailed route went 13,123, 3,352, 2,418, 169, 42, 10, 1, 1 and 0
violations in nine passes of 53.6, 62.4, 33.7, 26.4, 12.3, 19.4, 7.8, 1.1
and 2.0 min, with a peak of 32.4 GB. Its first four passes gave r13's counts
(r13-route) on 11 threads where r13 had 10.

The finished top
----------------

The finish stage leaves hold to the ECO. On 8_final with its extracted
wires: setup -104.5 ps at SS (TNS -12,062.7 ps) and hold -8.2 ps at FF
(TNS -100.5 ps), 23,834 standard cells and 609,364 fillers (r14-finish).

Three readings on 8_final with its SPEF:

.. code-block:: none

   run                  reading
   pin-slew-r14-final   make check-lane-pin-slew STAGE=8_final: FAIL, 8 of 1,408 lane inputs over 80 ps,
                        worst u_lane6/smp_data[48] at 88.6 ps; all eight are smp_data of lanes 6 and 0
   slew-r14-final       report_check_types -max_slew at SS: 34 pins over their limit, the 8 lane inputs
                        above and 26 cell pins over 320 ps, worst place5246/A at 409.0 ps
   tt-clock-r14-final   register clock pins at TT: 1 of 4,714 over 60 ps, lane_smp_data[270] at 104.9 ps
                        (131.3 ps at SS); the next 49.4 ps

So the finished top breaks the lane views' limit at eight lane inputs and
sign-off's pin slew at 26 more pins, and one clock pin at TT, before its ECO.

The ECO's first round
---------------------

The ECO is now two stages of one round each (f0258c5): eco1 writes 9_eco1,
and the eco stage repairs 9_eco1 only where it misses (c6a13ab), then ends
with the Vt swaps. Each round routes the whole top again in detail, which the
route above shows to take over three and a half hours here, so a later run
takes a finished round as built.

Round 1 on r14's 8_final (r14-eco1): the clock-pin step (9c5a8bb) moved
lane_smp_data[270] off the leaf that held it alone 117 um from its driver;
repair_design found 166 slew violations and inserted 180 buffers on 164
nets, after which report_check_types found no pin over its limit, so the
buffers for slow loads (c9b6f31) had nothing to do; sizing took setup from
-104.5 to +17.9 ps at SS (the 30 ps target was not reached), and 237 hold
buffers took hold from -8.2 to +5.0 ps at FF, all before routing: 451 new or
resized cells. The round then routed every net again and was stopped there.

The clock-pin step matched candidate leaves against the pin's own arrival,
616.7 ps at SS, which its 117 um wire delays, and took a leaf 76.1 um away.
The pin's leaf driver arrives at 589.3 ps, and its neighbour's leaf, 0.7 um
away, at a mean of 591.4 ps (clock-cand-r14). The step now matches against
the driver's arrival (aad853d) and takes that neighbour (sinks-r14-final).

A route of the touched nets alone
---------------------------------

Since a whole route costs each round over three hours here, a trial took
round 1's repair as above and took the wires off only the 469 touched nets
that had them, keeping every other wire (eco-incr-r14). The detailed route
went 6,337 violations in its first pass (26.7 min) and 421 in its second
(24.0 min), and its third pass stopped on DRT-1231 at u_lane6/cfg_wdata[24],
a lane pin on a net that the repair had not touched: the stop that r11's
trials of the same kind met (e1-r11, eco-free-r11). The ECO keeps its whole
route.

Open
----

* The top's ECO (both rounds), the top ECO level, sign-off at both top levels,
  flat timing, the top's own checks and the top hand-offs on the mended RTL.
  The next ``make signoff`` in this folder begins at the ECO's first round on
  r14's 8_final, since no input of an earlier stage has changed.
* Whether the ECO brings the eight lane inputs, the 26 pins over 320 ps and
  the clock pin within their limits is known only once it has routed.
* The global route stage's slew repair after the hold repair (c9851a4) does
  nothing where it stands. Changing that stage would discard r14's route, so
  it stays as it is until the layout is closed.
