Lane input pin slew at the top
==============================

Each data input of the lane's views carries a ``max_transition`` of 80 ps,
and the setup arcs are written at that edge, so the top must keep every edge
into a lane within it. t36's top, built on views without the limit, read 641
of its 1,408 lane inputs over 80 ps and 458 over 150 ps at SS, up to 534.6 ps
at u_lane1/rst_n (view-slew-1), and nothing in the project measured it.
``make check-lane-pin-slew`` now does, at both top levels, and ``make
signoff`` runs it in its top-checks step. This record gives its first
readings and what the top's repairs do with the limit. The figures of each
run are in runs/runs.csv.

The check
---------

scripts/lane_pin_slew.tcl loads SS alone with the level's database, reads the
SPEF from 8_final on or estimates the wires as the flow does before that, and
writes the worse of the rising and falling slew at every input pin of every
lane. scripts/lane_pin_slew.py takes the lane's data inputs from its abstract
(176 of its 177 inputs, ``clk`` aside) and each pin's limit from the lane's SS
view, and fails on a pin over its limit, on a count other than 8 x 176, on a
lane pin whose net the extraction misses, and on a missing or unparsed input.
The clock pins are listed in the report, since the view gives them no limit.

The self-test checks the placed top against a copy of the view with every
limit cut to 1 ps:

.. code-block:: none

   lane_pin_slew: FAIL 1408 lane input pins over their limit, worst u_lane4/smp_data[34] at 66.0 ps against 1.0 ps
   expect_failure: PASS, the check failed as expected (3 findings)

The check also failed, as it must, on a database with u_lane3/rdo_pull
disconnected, on a SPEF without the net of u_lane7/smp_data[41], on a view
without one pin's limit and on one in ns.

Placement
---------

The top was placed from an empty folder at 9bce47a on views of the lane's
4_place, 4 threads (pin-slew-place). The lane's views are read with the
corners, before any repair, and the place stage's ``repair_design`` with
slew_margin 20 aims every net at 64 ps. It found 596 slew violations and put
in 1,143 buffers, and the lane pins ended within the limit:

.. code-block:: none

   pins measured          1408 (8 lanes x 176 data inputs)
   pins over their limit  0
   worst pin              u_lane4/smp_data[34] at 66.0 ps, limit 80.0 ps

On the same database, the tree stage's hold repair with the lane hold margin
(lane_hold.tcl) and ideal clocks put in 1,570 hold buffers, of which
hold_buffers_to_driver_side moved none. A ``repair_design`` after it found 11
slew violations, none at a lane pin (pin-slew-hold).

======================================== ======== ===== ===============
Database                                 Measured Over  Worst, ps
======================================== ======== ===== ===============
4_place                                  1,408    0     66.0
4_place, hold repair                     1,408    0     66.0
4_place, hold repair, repair_design      1,408    0     64.0
======================================== ======== ===== ===============

Extracted wires
---------------

The ECO stage repairs on the routed top's SPEF with no estimate loaded. On
the placed top, with its placement estimate written as a SPEF and the
resistance and capacitance of ten lane pin nets scaled by 12, the timer read
111.7 to 126.7 ps at those pins (u_lane7/smp_data[104] to [113]).
``repair_design -slew_margin 20`` then reported the violations and repaired
none of them:

.. code-block:: none

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 19 nets.
   u_lane7/smp_data[111]                  80.00  126.67  -46.67 (VIOLATED)

Each of the ten nets kept its INVx1 driver and its single load, and every pin
read as before. The repair finds a violation in the timer, but sizes and
buffers a net on its own estimate of the net's wire, which does not see the
extra wire that the extraction gives it. With ``est::set_parasitics_src
placement`` the result was the same, and with ``detailed_routing`` the session
crashed (pin-slew-spef). So the ECO's repair cannot mend a lane pin that the
routed wire takes over the limit, which matches r12's ECO, whose repair found
its slew violations and put in no buffer for them (r12-slew). The lane pins
rely on the margin that the place and global route stages keep.

Not checked
-----------

The tree, global route, routed and ECO stages of a real top were not reached
in this run: the lane's detailed route took 5,300 s at 4 threads and its
finish stage routes again, and the top's tree stage needs the lane's 9_eco.
The first ``make signoff`` with the check in its top-checks step gives those
readings. No flow script was changed, since no stage reached left a lane pin
over its limit.
