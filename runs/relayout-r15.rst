Layout of the mended RTL, third run (r15)
=========================================

r15 continues r14 (runs/relayout-r14.rst) in the same clone and build folder,
reset to a440600. The top's ECO ran alone as ``make eco LEVEL=trig_top``
from 14:56 UTC, and beside it, at the lowest priority, the lane-side steps of
``make signoff`` (scripts/signoff_all.sh) ran one after another with the same
commands and ``--record``. Every stage whose inputs had not changed was taken
as built. The figures of each run are in runs/runs.csv.

The steps
---------

.. code-block:: none

   step                  result
   lane build, views     taken as built (8 s, 9 s)
   lane sign-off         SIGNOFF PASS, 27 passed, 1,693 s (r15-lane-signoff)
   lane checks           passed, 136 s (scan, SLVT, floorplan, SRAM vias, NCO)
   lane ECO source,      taken as built
   build and views
   lane ECO sign-off     SIGNOFF PASS, 28 passed, 1,704 s (r15-lane-eco-signoff)
   lane hand-offs        check_handoff PASS at both lane levels, 22 views and 8 SDCs each
   lane mutant proofs    passed, 1,393 s; reset check passed
   top ECO, round 1      12,821 s on 14 threads; routed clean (r15-eco1)
   top ECO, round 2      begun at 18:31, stopped at 19:17 in its route's second pass (r15-eco2)

The lane sign-off gave the figures of r13 on the same databases: setup
+10.3 ps at SS, hold +4.9 ps at FF and 30.7 mW at the lane, and +9.8 ps,
+4.5 ps and 245 new or resized cells at the late-change lane. The lock item
does not apply in the clone, which holds no lock.

The top's ECO, round 1
----------------------

Round 1 on r14's 8_final (r15-eco1) repaired as r14-eco1 did, with the
clock-pin step of aad853d: lane_smp_data[270] (131.3 ps at SS) moved onto its
neighbour's leaf 0.7 um away; 180 buffers on 164 nets for slew; sizing took
setup from -104.5 to +17.9 ps at SS; 237 hold buffers took hold from -8.2 to
+5.0 ps at FF; 450 new or resized cells. It then routed all 26,042 nets again.

The detailed route went 13,790, 3,610, 2,351, 212, 29, 11, 2, 2 and 0
violations in nine passes of 51.2, 48.9, 28.1, 20.6, 9.5, 28.6, 8.1, 1.0 and
10.0 min (3 h 26 min), with a peak of 38.5 GB in the last pass. On the
extracted wires: setup +15.8 ps at SS, hold -3.1 ps at FF (one endpoint,
rdo_ready to u_readout.u_fifo.hold_valid), 24,250 standard cells, Vt share
L 71.8%, R 27.2%, SL 1.0%.

Readings on 9_eco1 with its SPEF:

.. code-block:: none

   run                  reading
   pin-slew-r15-eco1    make check-lane-pin-slew STAGE=9_eco1: PASS, 1,408 lane inputs, 0 over the views'
                        80 ps, worst u_lane6/smp_data[20] at 75.6 ps
   tt-clock-r15-eco1    register clock pins at TT: 0 of 4,714 over 60 ps, worst
                        u_readout.u_fifo.entry[1254] at 52.4 ps (72.1 ps at SS)
   slew-r15-eco1        report_check_types -max_slew -violators at SS: 3 pins over 320 ps,
                        _10826_/C1 344.3 ps, place5118/A 327.5 ps, _10930_/C2 324.9 ps

So round 1 brought the lane inputs and the clock pins within their limits, but
its route left three pins over sign-off's 320 ps and one hold path 3.1 ps
short, so round 2 had to run.

The three pins over 320 ps
--------------------------

Each of the three nets is one load driven by a BUFx2 or BUFx3 at the end of
about 140 um of M2 (slew-nets-r15). Their drivers, loads and wires are the
same in 8_final and in 9_eco1, and in 8_final all three read under 250 ps
(213.2 and 236.7 ps on the first two). On net5895, the one read in full, the
extracted capacitance to ground fell from 18.4 to 5.2 fF and the coupling
capacitance rose from 6.1 to 24.6 fF, 24.4 to 29.8 fF in all, as other nets'
wires on adjacent tracks would give, and the load's slew rose from 213.2 to
344.3 ps. The driver sets the edge only weakly:
an SLVT twin of each driver gives 332.8, 308.4 and 313.1 ps (a probe; the
swap was not kept). So a route of the whole top can put a long M2 net that
was within the repair's margin over the limit. Round 2's repair found 43 slew
violations on 9_eco1's wires and inserted 39 buffers before its route.

The finished top's setup
------------------------

finish-paths-r14 reads the worst setup paths of r14's 8_final: they run from
u_readout.word_valid through its write-enable tree, nine buffers and two
gates with 22 to 31 loads each and two stages of 113.6 and 95.3 ps, to the
readout FIFO's entries (entry[852] at -104.5 ps). Round 1's sizing recovered
them (+17.9 ps before its route, +15.8 ps after).

Open
----

* Round 2 of the top's ECO repaired 59 cells (setup +29.0 ps and hold +5.0 ps
  before its route) and was stopped in its detailed route, since a whole
  route of the top takes about three and a half hours here. The next
  ``make eco LEVEL=trig_top`` in this folder begins at round 2 on 9_eco1.
* Whether round 2's route leaves any long net over 320 ps is known only once
  it has routed. The stage now ends with Vt swaps for slew (slew_swap.tcl):
  the driver of each load over its limit at SS, timed alone, takes its SLVT
  twin, which keeps every wire, and the stage fails where a load stays over
  its limit, before or after the hold swaps. On a copy of 9_eco1 the swaps
  mended two of the three pins and the step failed on the third, _10826_/C1
  at 332.8 ps, and its check alone failed on all three (slew-swap-r15-eco1).
  A load as far over as that one still needs a buffer and a routed round.
* Sign-off at both top levels, flat timing, the top's own checks and the top
  hand-offs on the mended RTL.
