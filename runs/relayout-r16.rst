Layout of the mended RTL, fourth run (r16)
==========================================

r16 continues r15 (runs/relayout-r15.rst) in the same clone and build folder,
reset to 01250a9, whose flow differs from r15's a440600 by the Vt swaps for
slew at the end of the top's ECO (982a73b). ``make eco LEVEL=trig_top`` ran
alone on 14 threads from 19:43 UTC; round 1's stamp was unchanged, so it
began at round 2 on r15's 9_eco1. The top-side steps of ``make signoff``
(scripts/signoff_all.sh) then ran with the same commands and ``--record``,
the two top sign-offs side by side at five cores each. The lane side is
r15's (r15-lane-signoff, r15-lane-eco-signoff, r15-lane-steps) on the same
lane databases. The figures of each run are in runs/runs.csv.

The steps
---------

.. code-block:: none

   step                  result
   top ECO, round 2      10,611 s on 14 threads, then the Vt swaps and the GDS (r16-eco)
   top build             taken as built (10 s)
   top ECO level         built from the closed top with the late-change lane's views (92 s)
   top checks            failed on check-top-clock alone (910 s; r16-top-checks)
   flat timing           PASS at both top levels (1,158 s and 1,240 s; r16-flat)
   top sign-off          SIGNOFF PASS, 28 passed, 6,583 s (r16-top-signoff)
   top ECO sign-off      SIGNOFF PASS, 29 passed, 6,661 s (r16-top-eco-signoff)
   top hand-offs         check_handoff PASS at both, 29 views and 6 SDCs each (r16-handoffs)

The top's ECO, round 2
----------------------

Round 2 on 9_eco1 (setup +15.8 ps at SS, hold -3.1 ps at FF) found one hold
endpoint below zero, three slew violations and one register clock pin over
72 ps at SS (u_readout.u_fifo.entry[1254], 72.1 ps, moved 3.5 um onto
another leaf). It repaired 59 cells, setup +29.0 ps and hold +5.0 ps before
its route, the same as r15-eco2, and routed all 26,458 nets again. The
detailed route went 13,856, 3,399, 2,497, 227, 114, 27, 22, 1, 1 and 0
violations in ten passes (2 h 47 min, peak 38.4 GB). On the extracted wires
the stage read setup +24.9 ps at SS and hold +3.7 ps at FF, with 24,307
standard cells, Vt share L 71.7%, R 27.2%, SL 1.0%.

The Vt swaps for slew at SS found no load over its limit, so they swapped
nothing; the hold swaps found hold +3.7 ps at FF and swapped nothing; and the
check after them found no load over its limit. Timed there with SS alone and
scan_en free, setup read +6.6 ps.

So the whole route of round 2 did not put any long net over 320 ps, as round
1's had. That is this route's outcome, not a margin that the flow keeps: the
cause read in r15 (a long M2 net with a weak driver whose neighbours change
at each whole route) is still in the flow, and the swaps would mend only a
load a little over its limit.

The top's checks and flat timing
--------------------------------

.. code-block:: none

   run                  reading
   r16-top-checks       scan shift PASS (lane 2 chains of 2,238 flops, top 2 of 2,353 with 16 lane
                        chains wired); SLVT 1.0% of 24,307 cells; floorplan PASS; lane edge vias
                        PASS; check-top-clock FAIL on the spread at FF (top flops 42.8 ps, lane flops
                        47.2 ps, 41.5 ps inside one lane, bound 15 ps); lane means at SS -10.2 to
                        -18.4 ps from the top's, within -62 to +31 ps
   pin-slew-r16         check-lane-pin-slew on 9_eco with its SPEF at SS: PASS at both top levels,
                        1,408 lane inputs, 0 over the views' 80 ps, worst u_lane6/smp_data[26] at
                        70.0 ps
   r16-flat             flat timing, both netlists and extracted wires: PASS, setup +10.3 ps at SS,
                        hold +3.7 ps at FF (+9.8 / +3.7 ps with the late-change lane)

Sign-off
--------

.. code-block:: none

   run                   result
   r16-top-signoff       SIGNOFF PASS, setup +6.6 ps at SS, hold +3.7 ps at FF, 263.4 mW,
                         drc on 326 of the die's 1,628 windows
   r16-top-eco-signoff   SIGNOFF PASS, setup +7.5 ps, hold +3.7 ps, 263.5 mW

The lock item does not apply in the clone, which holds no lock. With r15's
lane runs, every level of the mended RTL gives SIGNOFF PASS; runs/signoff.csv
holds those four runs' recorded figures.

The picture of the routed top (runs/trig_top_r16.png) is made by
``make picture-of LEVEL=trig_top`` from r16's 9_eco.gds.

Open
----

* check-top-clock fails on the spread of each level's flops at FF, as it did
  on release 1.0 (signoff/pending, top_clock_skew).
* The flow keeps no margin against a whole route pushing a long M2 net over
  320 ps; r15's first round met it and r16's second did not.
