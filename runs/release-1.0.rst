Release 1.0: the released set, its budgets and clock bounds
============================================================

Release 1.0 goes out from the four databases of the fourth pass, each signed
off in its release run, since no single ``make signoff`` at one commit has yet
rebuilt the top to sign-off (signoff/pending, ``rebuild_release``). The
databases, and the commits whose flow files their stage stamps record, are
listed in doc/integration.rst, section Released databases (run stamps-rel-1).
The figures of each run are in runs/runs.csv.

What was run at the release
---------------------------

=================== ============================================================ ======================
Run                 What                                                         Result
=================== ============================================================ ======================
budgets-rel-1       ``make check-budgets`` on the released lane and top, and     PASS
                    on the late-change lane and its top, at SS
rec-lane-split      sign-off with ``--record`` on the released lane, lane        SIGNOFF PASS, 28
                    budget split in its SDC                                      checks
rel-lane-split      the same with ``--release``                                  SIGNOFF PASS, 29
rec-lane-eco-split  sign-off with ``--record`` on the released late-change lane  SIGNOFF PASS, 29
rel-lane-eco-split  the same with ``--release``                                  SIGNOFF PASS, 30
clock-rel-1         ``make check-top-clock`` on the released top and lane        FAIL on the spread
clock-selftest-rel  the same check on a tree with one lane hung on a register    FAIL as expected
                    leaf
handoff-rel-lane    ``make handoff check-handoff LEVEL=trig_lane``               PASS, 22 views
handoff-rel-lane-   ``make handoff check-handoff LEVEL=trig_lane_eco``           PASS, 22 views
eco
scan-rel-1,         scan shift through every chain, NCO registers, SLVT share    PASS
nco-rel-1,
slvt-rel-1
picture-rel-1       ``make picture-of`` on the released top's GDS                equal to
                                                                                 runs/trig_top_routed.png
=================== ============================================================ ======================

The lane levels' record runs wrote the same figures as before
(so_lane_full5, rec-lane-eco-1): the split changes only the slack of the
lane's port paths, and the lane's worst paths are inside it. The top levels'
record and release runs (rec-top-p4swap, rel-top-p4, rec-top-eco-p4swap2,
rel-top-eco-p4) were not repeated: their inputs are unchanged, the lane's
constraints being no input of theirs. Their run folders are no longer on the
machine; their figures are in runs/signoff.csv and runs/runs.csv.

The lane budget split
---------------------

The first plan split each lane-to-top path evenly, 470.5 ps a side. The top
closed on the lane's spare time: the lane's side of its registered ports
takes 262.4 ps for inputs and 210.9 ps for outputs, while the top's side of
the readout valid path takes 664.2 ps. ``scripts/port_sides.tcl`` measures
each side from the sign-off constraints' own counting, the lane's from its
ports' slack and the top's from each lane pin's slack against the lane's
view, and ``scripts/budget_split.py`` checks a split against them:

.. code-block:: none

                        lane side                       top side  lane share   outside
   inputs    262.4       rdo_pull   620.1  u_lane6/cfg_wdata[10]       272.9     668.1
   outputs   210.9   rdo_data[23]   664.2      u_lane6/rdo_valid       225.8     715.2
   budget_split: PASS

The lane keeps its side plus 10 ps, rounded up to a whole percent: 29% for
inputs and 24% for outputs. With the even split the same check fails on both
directions (``make check-budgets-selftest``). The lane's sign-off then reads
+14.9 ps on its worst output (rdo_data[23]) and passes.

Clock bounds
------------

The specification (section Clock tree) derives the lane-mean bounds from the
top's headroom in that split, and the spread bound from a scan hop's hold at
FF. On the released top:

.. code-block:: none

   lane means less the top's at SS   -20.9 to -14.6 ps   bounds -62 to +31 ps   pass
   top flops' spread at FF           46.9 ps             bound 15 ps            fail
   lane flops' spread at FF          38.6 ps, 33.4 ps inside one lane           fail
   leaf stages at FF (top)           22.7 ps median, 29.4 ps at the 90th percentile

The spread stays open in signoff/pending. It is no timing error, since
sign-off and flat timing time every hop, but it sets how many hops need a hold
buffer.
