Top rebuild, eighth attempt: the edges into the lanes and their views
=====================================================================

runs/top-rebuild-7.rst left the top rebuilt at 4f6a4b4 with SIGNOFF PASS at
all four levels, but flat timing failed at SS in mode func: -12.2 ps on
scan_in[1] into lane 0's first scan flop, where sign-off, reading the lane as
its Liberty view, found +45.2 ps (t36-flat, slew-pin-t36). This record finds
the cause in the views, changes how every view is written, and rebuilds every
level with one ``SIGNOFF_RECORD=1 make signoff`` from an empty folder. The
figures of each run are in runs/runs.csv.

Why the lane's view was optimistic
----------------------------------

``write_timing_model`` gives each input's setup and hold as one number, read
at the input slew that its session sets. The project's view sessions leave
every input without a driving cell (flow/scripts/view_constraints.tcl), so
each number was read at a 0 ps edge. Nothing limited the edges into the
lanes either: the lanes' views had no limit on their inputs, and neither the
top's repair nor sign-off flagged any edge there. Read with the lane's views on
t36's top (9_eco with its SPEF, SS alone; run view-slew-1), the 1,408 lane
inputs had these edges:

.. code-block:: none

   over 60 ps    733          highest, by bus     ps
   over 80 ps    641          rst_n              534.6
   over 100 ps   566          cfg_wdata          514.7
   over 150 ps   458          cfg_addr           505.2
                              rdo_mem            497.2
                              smp_data           289.4
                              scan_in            255.6

The lane's view of its final database, written again at SS with every data
input at a set edge (same run), shows how much the scalars move:

.. code-block:: none

   input edge    setup arcs later by    hold arcs earlier by
   60 ps         19.9 to 21.7 ps        19.5 to 21.5 ps
   80 ps         25.7 to 28.6 ps        24.8 to 28.2 ps
   120 ps        33.6 to 39.5 ps        32.2 to 37.9 ps

The figures are nearly the same for every pin, and they grow with the edge.
The 194.6 ps edge that scan_in[1] had in t36 lies beyond the runs, and the
two readings of that path differed by about 50 ps in t33 and t36 alike.

The change (3d639c4)
--------------------

Each Liberty view, at every level and in the hand-off, is now merged from two
models of its corner, written in the same session (``write_view`` in
flow/scripts/view_constraints.tcl, scripts/view_merge.py):

* the hold arcs from a model with every data input at a 0 ps edge;
* the setup arcs from a model with every data input at 80 ps;
* each input that has a setup arc carries ``max_transition : 80``.

The view is then safe for setup and for hold at any edge up to 80 ps, and the
limit is what the level above must meet: the top's repair buffers every net
into a lane to it, and sign-off reads it as a Liberty limit. The merge fails
unless the two models are equal outside their setup and hold arcs, and its
self-test (``make check-view-merge-selftest``, a CI step) shows it failing on
a pair whose clock-to-output differs. 80 ps is a quarter of the kit's 320 ps
limit; it costs the lane's setup arcs 25.7 to 28.6 ps against a sharp edge.

On the same top, the merged view at 80 ps reports 644 slew violations at lane
pins, and the path from scan_in[1] into lane 0 falls from +45.2 to +19.4 ps
(view-slew-1). Rebuilt to global route on the merged views (slew-grt-1, a
scratch folder on 6 threads), the top's place stage inserted 2,678 and 1,194
buffers (t34: 1,912 and 1,022), global route had no overflow, hold at FF read
-1.4 ps, no pin anywhere broke its slew limit at SS on the stage's estimate,
and u_lane0/scan_in[1] had an 11.6 ps edge with +56.1 ps of setup.

make signoff from an empty folder at a35979f (r11)
--------------------------------------------------

a35979f adds ``make -k`` to the steps of own checks, so that one failing check
no longer keeps the others from running (at 4f6a4b4 check-top-clock stopped
check-top-floorplan and check-lane-edges).

The run began at 03:09 UTC in a fresh clone at a35979f with an empty build
folder (``SIGNOFF_RECORD=1 make signoff``). Its steps, as the command logged
them:

.. code-block:: none

   step                 began    took
   lane mutant proofs   03:09    816 s
   lane build           03:09    2641 s
   lane views           03:53    66 s
   lane sign-off        03:54    742 s    SIGNOFF PASS, +11.4 / +4.7 ps
   lane checks          04:07    71 s
   lane ECO build       04:08    2749 s
   lane ECO views       04:54    75 s
   lane ECO sign-off    04:55    844 s    SIGNOFF PASS, +11.4 / +2.6 ps, 241 cells
   top build            03:54    see below

The top's stages: synthesis 9 s, floorplan 5 s, grid 9 s, place 68 s, tree
351 s, global route 508 s, detailed route 3,898 s on 10 threads, finish 60 s,
then the ECO.

* **Place and tree.** The place stage's repair inserted 2,678 and 1,194
  buffers for slew, as in slew-grt-1; the tree stage added 1,817 hold buffers
  and left 19,706 standard cells.
* **Global route.** No overflow; setup at SS -2.5 ps, hold -1.1 ps at SS and
  -2.7 ps at FF on the stage's estimate; 23,726 standard cells (t35: 22,796).
* **Detailed route.** 12,425 violations in the first pass, then 2,764, 1,878,
  87, 9, 6, 6 and 0: clean in its eighth pass, in 65.0 min (t35: ninth pass,
  91.6 min), with a peak of 30.7 GB.
* **Finish.** Setup at SS -74.0 ps (TNS -114.8 ps) on the clock gate's enable
  u_readout.u_fifo.u_hold_gate.gate/ENA, the same endpoint as in t35
  (-49.3 ps); hold at FF -13.0 ps (TNS -93.3 ps) on scan hops such as
  u_readout.return_data[9]/SI, against -7.7 ps in t35 and the -5 ps target.

* **Edges into the lanes, routed.** On the finish stage's database with its
  SPEF at SS, none of the 1,408 lane inputs is over 80 ps, and 11 are over
  the ECO's 64 ps target (20% margin), the highest 71.5 ps at
  u_lane6/smp_data[60] (finslew-r11; t36: 641 over 80 ps).

The top's ECO stopped
^^^^^^^^^^^^^^^^^^^^^

Round 1 repaired 147 nets for slew (165 buffers), sized 51 cells (setup at SS
from -74.0 to +30.2 ps before routing) and inserted 283 hold buffers (hold at
FF from -13.0 to +5.0 ps): 493 new or resized cells and 948 nets to route
again (t36: 365 cells, 698 nets). Its detailed route then stopped three times
on DRT-1231, a pin without an access point, each time on the next bit of one
bus at lane 0's edge:

.. code-block:: none

   attempt   passes' violations   stopped at
   1         6,509, 374           u_lane0/cfg_wdata[19]
   2         6,888, 749           u_lane0/cfg_wdata[20]
   3         7,263, 1,122         u_lane0/cfg_wdata[21]

Each new attempt freed the last pin's net and began again, and the route began
with more violations each time. The pins are 0.024 by 0.24 um M5 shapes on
the lane's edge at a 0.48 um pitch (cfg_wdata[19] to [21] at x = 79.056,
79.536 and 80.016 um in the lane's frame). The third stop ended the stage
without writing 9_eco_failed.odb, so the resume that make's ECO command runs
next stopped on the missing file, and the top-build step failed at 06:34 UTC,
9,587 s after it began. The run's logs do not show why those pins lost their
access points, since the ECO does not write its list of changed nets.

What the run still showed
^^^^^^^^^^^^^^^^^^^^^^^^^

With no top ECO database, both top sign-off runs, the top ECO level's build
and the two top levels' hand-offs failed for want of files. The lane's and the
lane ECO level's hand-offs passed check-handoff. The steps at the top that do
not need the ECO ran:

* **Own checks at the top** (``make -k``, the routed 8_final). Scan shift
  passes (two top chains of 2,350 and 2,349 flops, 16 lane chains wired), as
  do the SLVT share (1.0% of 23,726 cells), the top floorplan, the lane-edge
  check and its self-test. check-top-clock fails at FF: the top's flops
  spread over 46.6 ps and the lanes' over 29.6 ps, 27.8 ps of it inside one
  lane (r11-clock; bound 15 ps, the open top_clock_skew item).
* **Flat timing** of the routed top before its ECO with the lane's final
  database (the check takes 8_final when 9_eco is missing). At SS in mode
  func, the paths through lane pins have setup of +3.2 ps at worst
  (u_lane1/front.threshold.word_data[31]/SI), +9.7 ps into lane 5's first
  scan flop, and hold of +58.6 ps at worst; t36's top after its ECO read -12.2 ps on
  the same kind of path into lane 0.

  The check as a whole fails on the routed top's own paths, which the ECO
  was to mend:

  .. code-block:: none

     corner mode   check    WNS ps     TNS ps
     ss     func   setup     -74.0     -114.8   the clock gate's enable
     ss     func   hold       +7.1
     ss     shift  setup   +4123.7
     ss     shift  hold       +7.1
     ff     func   hold       -6.2      -39.9
     ff     shift  hold       -6.2      -39.9

Pins without access after the ECO's repair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO's round 1 was run again up to its list of nets to route (the stage's
script cut after that list, on r11's 8_final with the same 10 threads, in a
scratch folder; run eco-probe-r11). It gave the same 493 changed cells and
948 nets. The nets of u_lane0/cfg_wdata[14] to [25] are none of them: each
joins lane 0 and lane 1, the mirrored lane across the spine, and one
unchanged BUFx2 in the spine, and keeps its wires. Four new slew buffers of
the repair stand 3.6 to 4.1 um above lane 0's pin row (y = 96.39 to
96.93 um, the pins at 92.82 um), at x = 81.0, 89.0, 93.0 and 95.4 um, on
either side of the three pins that lost their access points (x = 85.07 to
86.03 um). The router stopped on pins of nets that the ECO never touched,
next to the cells it added, as ``signoff help closing`` describes for
DRT-1231 (section asap7, at 20,000 cells and more).

One trial followed from this (eco-free-r11, same folder and threads): the
same round 1, with the kept nets of every lane pin within 8 um of a new,
resized or moved cell freed as well (1,743 more nets, 2,691 in all). Its
route went 8,415 and 464 violations in its first two passes and then stopped
on DRT-1231 again, now at u_readout.u_fifo.entry[1750]/SI, a scan flop's pin
in the top, and at no lane pin. Freeing the lane pins' nets cured the lane
pins, and the same failure moved to a standard cell's pin, which points at the
router's incremental run beside new cells in general rather than at the
lanes' pin shapes. The trial's later attempts were not waited for.

The probe's list of changed cells puts the nearest one 4.1 um from that flop
(a resized INVx1) and 4.7 to 6.5 um from the three lane pins (reach-r11); the
flop's net was not among the nets routed again either. Freeing by distance
would take most of the design: 13,017 of the 25,842 nets that the ECO keeps
have a standard cell within 4 um of a changed cell, and 14,596 within 8 um,
counted on the finish stage's DEF from cell origins.

State and next
--------------

On main: the views' merge (3d639c4), ``make -k`` for the checks (a35979f).
r11's folder holds the lane, the lane ECO level and the top up to its finish
stage, all at a35979f's stamps. Next:

* the top ECO's route: pins of untouched nets beside the new cells lose their
  access points (eco-probe-r11, eco-free-r11), 4.1 to 6.5 um from the
  nearest changed cell, and freeing by that reach would take half the nets
  (reach-r11). Find what the router's incremental run loses at those pins, or
  route every net again in detail from the kept guides; write the failed
  database whenever the route stops, so that the resume can run;
* the ECO's size (493 cells against 200) and the hold at FF before it
  (-13.0 ps against -5 ps);
* the finish stage's setup at the clock gate's enable (-74.0 ps), which the
  ECO's sizing mends;
* then the same command at a commit whose only change is the ECO resumes from
  the saved stages, and the release runs at the top levels follow.
