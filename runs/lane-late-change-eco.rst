Late change as an ECO on the closed lane
=========================================

The late change (minimum run length N in ``RUN_CTRL[3:0]``, gating each
slot's enabled flags in the limit tester) was made on the closed lane
database, build/trig_lane/9_eco.odb with its SPEF (sign-off run
so_lane_full4), at four threads. ``make eco LEVEL=trig_lane_eco``
synthesizes the patched RTL of build/eco_source with the lane's synthesis
script and settings, and runs three stages: ``patch`` (cone copy, placement,
routing), then ``repair`` and ``eco``, two rounds of repair on the extracted
wires of the round before.

Select stage before the change
------------------------------

On the closed database at SS, the select stage (enabled flags into the kind
priority, found bit and position select, ending in the ``DESKEW`` adder)
had 21.3 ps, from the kind enables' register, whose bank clock arrives 71 ps
after the capturing register's. From the record register it had 75.1 ps:

.. code-block:: none

   limit_tester.kind_enable[2]/QN   (clock 344.3 ps)              416.1
   _38620_/Y (OR2x2)             15   9.9 fF                       595.0
   ... priority, position select, MAJx2 carry chain of the adder
   history.violation_position[10]/D                               1142.2
   slack (MET)                                                      21.3

Cone copy
---------

scripts/eco_cones.py simulates the closed database and the new netlist on
the same 4,096 random words at every register, SRAM and port, and compares
the words at every register input. On a trial patch, comparing the two
synthesis netlists by structure instead flagged 1,680 register pins, since
ABC maps much of the lane differently. By words, 15 pins differ: ``history.violation_valid``,
``violation_kind[2:0]`` and ``violation_position[10:0]``. The five new
``limit_tester.previous_run`` registers are added on the clock leaf of their
neighbours. Synthesis names the four ``RUN_CTRL`` bits after the limit
tester's new ``run_min`` port; they are found by their inputs and keep their
closed names ``register[256]`` to ``register[259]``. Gates whose words a
closed net already carries are not copied: 218 gates were copied, 15 closed
nets reused and 120 closed gates swept. On the patched database the script's
check mode finds no register or output that differs from the new netlist.

Timing
------

The new cone is the closed select logic with the compare ahead of it, in
minimum-size cells, and it starts from the ``RUN_CTRL`` registers, whose bank
clock is as late as the kind enables'. Patched and routed, the stage missed
by 184.0 ps:

.. code-block:: none

   register[257]/QN (SDFHx1)   (clock 348.0 ps)  6  11.0 fF     467.5
   eco_34719/Y (INVx1)                           7   7.8 fF     546.4
   eco_39541/Y (OA211x2)                         5   7.6 fF     686.7
   ... compare, priority, position select, carry chain
   history.violation_position[9]/D
   slack (VIOLATED)                                             -184.0

Each repair round times the paths into the 20 register pins of the patch on
the previous round's extraction, with every other endpoint under a false
path that only the repair sees, every net outside the patch held, a setup
margin of 20 ps and the lane's hold margin of 6 ps. Pin swaps are left out:
in runs lane-late-repair-1 and lane-late-eco-1 the repair read +10.3 and
+14.7 ps, and the routed wires -23.3 and -5.0 ps, since a swapped pin is timed on a wire extracted to the
other pin. Without them the first round read +21.2 ps and routed +12.0 ps.

The stages of the recorded run are lane-late-patch-2, lane-late-repair-3 and
lane-late-eco-3:

================================= ============ ============= ============ ============
Figure (trig_lane_eco)            closed       patch-2       repair-3     eco-3
================================= ============ ============= ============ ============
Select stage setup at SS          +21.3 ps     -184.0 ps     +12.0 ps     +21.6 ps
Lane setup WNS at SS              +2.3 ps      -184.0 ps     +3.2 ps      +3.3 ps
Lane hold WNS at FF               +4.8 ps      +4.0 ps       +3.9 ps      +3.9 ps
New cells (against closed)                     223           237          237
Resized cells                                  0             2            2
Closed cells removed                           120           120          120
Nets routed again                              355           156          2
Router violations                              0             0            0
Standard cells                    31,114       31,217        31,231       31,231
================================= ============ ============= ============ ============

The patch's 223 new cells all lie in the limit tester's density screen
(48.53 to 78.53 um by 45.10 to 85.10 um). The repair added 11 buffers and 3
clones and swapped 62 cells to SLVT (SLVT 0.5% of the lane). New and resized
cells are 239, under the limit of 622 (2% of 31,114). Each stage's detailed
route takes 17 to 20 minutes at four threads, however few nets it reroutes.
The ECO lane's LEF equals the closed lane's byte for byte.

Top ECO level
-------------

``make eco LEVEL=trig_top_eco CLOSED_TOP=...`` ran on a copy of the top's
9_eco.odb, .def, .spef and .gds as built at the time (the first top ECO
round, top-eco-1); the copy's 1_synth.v was written later than that
database, by a rebuild of the top. The stage found the ECO lane's LEF equal
to the closed lane's and timed the top with the ECO lane's Liberty at
-2.4 ps setup at SS and -0.8 ps hold at FF, the same figures as with the
closed lane's views in the same script; the GDS streamed with the ECO lane's
layout (161 cells, 2 black boxes).

Sign-off parts
--------------

================ ================================================ ======================
Run              Checks                                           Result
================ ================================================ ======================
ecophys-lane2    slack, electrical, clocks, routing, placement,   pass, 7 of 7
                 frozen, goals on the lane's 9_eco
ecophys-lane3    drc, lvs, antenna                                pass, pass, N/A
ecophys-top1     frozen, slack on the top                         frozen fail (below),
                                                                  slack fail as closed
ecophys-top2     frozen on the top                                pass, 26 of 26
================ ================================================ ======================

On the lane: setup +3.3 ps at SS, hold +3.9 ps at FF, clock-pin slew
47.0 ps at TT, skew 42.8 ps, utilization 55.4%, 0 router violations;
pins, pin order and outline unchanged; cells_added 237, cells_resized 2,
cells_removed 120, and the goal eco_cells 239 (at most 622). On the top:
ports, netlist, clock tree, placement, base layers, pins, pin order, outline
and M1 to M9 unchanged against the top's DEF; slack -2.4 ps setup at SS and
-1.8 ps hold at FF, as the closed top's run so_top_eco1. In ecophys-top1 the
outline failed on the core alone (0.54 to 117.99 um against 0.54 to
211.68 um): read from a DEF the core is the span of the rows, so the
configuration now leaves the core out with that reason.

Flat timing
-----------

``make check-flat`` with BUILD_ROOT pointing at the two ECO levels (run
flat-eco-1), and again with the closed lane and the same top (flat-closed-1),
each at SS and FF in both modes, on parasitics that the check extracts:

========================= =============== ===============
Check                     flat-closed-1   flat-eco-1
========================= =============== ===============
SS func setup             -11.2 ps        -11.2 ps
SS func hold              +8.8 ps         +9.0 ps
SS shift setup            +4117.4 ps      +4117.2 ps
SS shift hold             +7.8 ps         +7.7 ps
FF func hold              -0.7 ps         -0.7 ps
FF shift hold             -0.1 ps         -0.1 ps
========================= =============== ===============

Both fail alike: the setup miss is on the top's paths into
``u_lane7/cfg_wdata_pin[30]`` and ``u_lane6/cfg_wdata_pin[30]``, the lanes'
configuration pin registers, and the ECO lane leaves it as it was.

Failed or superseded
--------------------

* Run ecophys-lane1, on the first database (lane-late-patch-1, -repair-2 and
  -eco-2, which read +12.6 ps in the select stage), failed sign-off's routing
  check: 69 nets of the patch had no wires. The incremental global route had opened after the
  patch was applied, so the new nets that the legalizer left in place got no
  guide, and the detailed router skipped them without a violation. The
  global route now opens before the patch, and each stage fails on a net with
  pins and no wires (check-eco-wires-selftest shows it on the placed patch).
* The runs with pin swaps (lane-late-repair-1 and lane-late-eco-1: -23.3 and
  -5.0 ps) are superseded.
* The flat check fails at SS setup and FF hold on the top's current database,
  with or without the ECO lane.

Not run
-------

Equivalence and the rtl check, the bench on the ECO netlist, power and IR
drop of the ECO lane, and a whole sign-off run of either ECO level (the top's
levels check needs the lane's whole run). The five new ``previous_run``
registers are not on the scan chains, and check-scan was not run. The top
ECO level ran on a copy of a top that is being rebuilt, and is to be run
again with CLOSED_TOP on the final closed top.
