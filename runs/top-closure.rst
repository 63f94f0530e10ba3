Top third pass: closure by class
================================

The second pass's ECO database (top-eco-1) missed sign-off's slack check by
2.4 ps of setup at SS and 1.8 ps of hold at FF, and its electrical check by
9 pins of slew, and carried about 7,000 cells beyond its 14,504 placed ones.
This pass takes each class to its cause and runs the top again from
synthesis (runs top-place-5 to top-eco-2).

Setup at SS
-----------

The path of so_top_eco1 ran from the readout skid register's ``hold_valid``
through three buffers into 73 loads, then over a long wire to one of the 135
output selects:

.. code-block:: none

   u_readout.u_fifo.hold_valid/QN       2    2.08 fF    74.8   714.5
   place3675/Y (BUFx6f)                16   24.55 fF    30.5   745.0
   place3673/Y (BUFx24)                20   22.65 fF    51.1   796.1
   wire5364/Y (BUFx24)                 73   72.24 fF    48.2   844.3
   _11277_/Y (AO21x2)                   1    4.42 fF   164.7  1009.0
   ... output1118/Y into rdo_data[127]                         1071.5
   slack (VIOLATED)                                              -2.4

``hold_valid`` alone selected all 135 bits of the word. The RTL now keeps four
copies of it (``hold_select``), one for each quarter of the word, as the read
select already was. The first try gave the copies a shared next state, and
Yosys merged them into one flop despite the keep attribute; each copy now
follows its own state, so all four are kept. The bench, coverage (99.4% of
lines, 98.5% of branches) and mutants (30 of 30, 20 of 20) pass on the new RTL
(run so_mut_hold2).

Hold buffers by path class
--------------------------

scripts/hold_classes.py counts the hold buffers of a database by the path
that they sit on, following buffers back to the driver and forward to the
loads. Scan counts a buffer whose loads include a scan input.

================ ========== ========== ========== ========== ==========
Class            pass 2,    pass 2,    pass 3,    pass 3,    pass 3,
                 tree       ECO        tree       tree       global
                                                             route
                 top-cts-5  top-eco-1  top-cts-6  top-cts-8  top-grt-7
================ ========== ========== ========== ========== ==========
Sample inputs    624        1564       757        745        745
Other inputs     0          10         78         48         48
Spine to lane    0          0          0          0          0
Lane to spine    147        314        178        146        146
Spine internal   129        399        136        131        131
Scan             2309       3572       2241       332        350
All              3209       5859       3390       1402       1420
================ ========== ========== ========== ========== ==========

top-cts-6 had the delayed clock gates alone, and top-cts-8 the grouped chains
as well. The third pass's ECO adds its own hold buffers; its count is taken
once its database is finished.

Scan was the largest class. A hold path of a shift hop from a FIFO entry
behind its clock gate to a free register shares only the tree's root and the
register delay stages with its capture clock, so it carries the early and
late derates of about 250 ps of uncommon clock path at FF, besides up to
60 ps of real skew between the gated branch and the register tree:

.. code-block:: none

   u_readout.u_fifo.entry[1120]/CLK        348.63  (gated branch)
   u_readout.return_data[190]/CLK          410.53  (register tree)
   clock reconvergence pessimism           -16.72

The stitcher ordered each chain by place alone, so hops crossed between
gated and free branches all along the chain. The chains now keep each clock
gate's registers together (``scan_group_gates``), and the scan class fell
from 2241 to 332 buffers at the tree stage.

The tree stage also gives a clock gate whose registers arrive early delay
stages at its clock pin. Five of the 18 gates took one stage each, and came
within 3.2 ps of the free registers' mean from 18.7 to 24.3 ps early
(top-cts-8). This changed the counts little by itself (top-cts-6).

Sample inputs are now the largest class. Their budgets count from the
register nearest the mean arrival, whose clock path sign-off times early
(0.95) while the capturing register's is timed late (1.05), and the two share
no clock path that reconvergence pessimism removal could credit. At FF, with
about 360 ps of top insertion, that costs about 36 ps, plus 8 ps of hold
uncertainty, against about 20 ps of input path, so each input needs one or two
buffers. The top's insertion delay follows from the lanes' own (about 165 ps
at FF behind their pins), which the register delay stages match. These
buffers are repaired, not removed.

Pin slew
--------

The nine pins over 320 ps at SS in so_top_eco1 were INVx1 cells behind the
sample registers (``SDFHx1`` has only QN), each driving one lane's sample pin
from the spine's edge (worst ``_09703_/Y``, 350 ps, into ``u_lane2``). The
ECO's repair had left them just under the limit on its own estimate, and the
routed wire put them over. Every repair_design of the top now aims 20% under
the limit (``slew_margin``), at placement, global route and the ECO.

Routing and the ECO
-------------------

The third pass routed to no violations (top-route-3), and on the extracted
wires read -44.6 ps of setup at SS, into the FIFO's clock gate enables through
AND3x1 cells that drive about 20 fF of wire, and -21.9 ps of hold at FF
(top-finish-5). The ECO stage's repair reached +11.5 ps and +5.0 ps before
routing with 1,233 new or resized cells. Its detailed route then stopped in
the second pass (top-eco-2a):

.. code-block:: none

   [ERROR DRT-1231] Pin u_readout.u_fifo.entry\[1601\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_lane4/cfg_wdata[24] does not have access point

Neither net had been touched. A moved neighbour took their pins' access
points. The stage now frees the nets of those pins before routing
(``eco_free_pins``), and frees the pins of any further stop in the same way.

The next run (top-eco-2b) repeated the repair exactly (+11.5 ps, +5.0 ps,
1,233 cells), freed the two nets, and stopped again in the second pass on two
other untouched pins (``u_lane2/cfg_wdata[16]`` and
``u_merge.row_best[7]/D``). The stage freed their nets and routed again in the
same session. That route did not converge:

.. code-block:: none

   first pass 8265, then 1577 1408 826 785 773 773 ... 772 772 788

It stood at about 772 violations from the fifth pass to the fifteenth and was
stopped. A second detailed route in the session that met DRT-1231 may keep
state from the first, so the four pins are now all freed before the first
route (``eco_free_pins``), which the next run has to confirm. Three of the
four pins are lane pins or sit beside the spine's edge, where the repair
places new cells against the lanes' pin rows.

Clock trees
-----------

scripts/top_clock_check.py reads the routed top with its extracted wires and
the routed lane's insertion delay at each lane pin's slew (run check-top-clock
on top-finish-5, against the second pass's ECO database):

=============================== ============ ============ ==========
Figure at SS                    pass 2       pass 3       Bound
=============================== ============ ============ ==========
Top flops, spread               125.1 ps     57.8 ps      40 ps
Lanes 0 to 3, mean less top's   +13.2..+22.8 -2.5..-1.1   10 ps
Lanes 4 to 7, mean less top's   +11.3..+18.4 +15.4..+23.4 10 ps
Lane flops, spread in one lane  43.7 ps      43.7 ps      40 ps
=============================== ============ ============ ==========

At the tree stage every lane was within 3.2 ps of the top's mean. Routed, the
lane pins of columns 2 and 3 are clocked 18 to 26 ps after those of columns 0
and 1 (337.6 ps at u_lane4 against 311.7 ps at u_lane0), so the east arm of
the lanes' H branch is slower once routed than its estimate. The lane's own
spread is the closed lane's tree.

The cause is coupling (analysis clock-east-1, on top-finish-5 at SS). Both
arms have the same buffers, places, layers, lengths and loads, and the estimate
had them within 0.5 ps at every segment. Routed, the east arm's two M6 nets
lie on adjacent tracks (106.128 and 106.192 um) with a signal net on one side
and the broadcast ``cfg_wdata`` bits to lanes 4 to 7 on the other. The west
arm's nets are two tracks apart with free tracks beside them:

=============== ========== ============ ============
Net             Length     Ground C     Coupling C
=============== ========== ============ ============
west arm 1      92.1 um    5.8 fF       7.9 fF
east arm 1      92.5 um    4.6 fF       18.8 fF
west arm 2      183.3 um   15.6 fF      9.3 fF
east arm 2      183.5 um   11.2 fF      20.2 fF
=============== ========== ============ ============

With coupling taken out of the same SPEF, every lane pin arrives within
5.7 ps of the others. The branch's nets are made by the tree stage itself, so
they carried none of the double-spacing rule that the tree builder gives its
own nets. The fourth pass (top-cts-9 onwards, from the third pass's
placement) gives them that rule, CTS_NDR_0.

Routed (check-top-clock on top-finish-6), the eight lane pins now arrive
within 5.5 ps of each other at SS (297.5 to 303.0 ps), against 25.9 ps in the
third pass. The branch is faster overall, though, and every lane lands before
the top's flop mean:

=============================== ============ ============ ==========
Figure                          pass 3       pass 4       Bound
=============================== ============ ============ ==========
Lane pins, spread at SS         25.9 ps      5.5 ps
Lanes, mean less top's, SS      -2.5..+23.4  -16.9..-11.4 10 ps
Lanes, mean less top's, FF      not kept     -10.0..-5.5  10 ps
Top flops, spread at SS         57.8 ps      56.5 ps      40 ps
Top flops, spread at FF         45.4 ps      45.0 ps      40 ps
=============================== ============ ============ ==========

The tree stage balances the branch against the registers on placement
estimates at M5's resistance, while the branch is routed on M6 and M7 with
double spacing. Its estimate was 331 ps at every lane pin, and it arrives at
about 300 ps. The next change is to time the branch at the layers that it
is routed on, or to set the tree stage's target from the routed offset. The
register delay stages that match the registers to the branch are about 22 ps
each at SS, so the target also needs a finer step. The top's own spread is
unchanged by the rule and has not been taken further.

Flat timing
-----------

Flat timing dropped the wire of every net that crosses a lane pin, and read
-21.1 ps of hold at FF on the second pass. With each boundary net stitched
into one, the same databases read -11.2 ps of setup at SS and -0.7 ps of hold
at FF (runs/flat-boundary-parasitics.rst, run flat-stitch-2). The third pass
has not been timed flat yet.

ECO route from scratch
----------------------

With the four pins freed, the touched nets alone met 7,507 violations after
the first pass, then 819 and 730 (top-eco-3). That run was killed by the
kernel in its third pass, when it, the fourth pass's route and a lane build
together needed more than the machine's 47 GB.

The ECO stage now takes the wires off every net after its global route
(``eco_route_all``), as the route stage starts. On the third pass
(top-eco-3r, 7 threads) the router went 15,989, 3,265, 2,174, 207, 87, 30
and 28, and then stood between 8 and 20 to its 64th pass:

.. code-block:: none

   violation type: Short
   	srcs: inst:u_lane2 net:net432
   	bbox = (340.7890, 50.6880) - (351.0830, 50.7200) on Layer M6
   violation type: Short
   	srcs: net:net608 net:VSS
   	bbox = (388.8530, 50.8160) - (391.9790, 50.8480) on Layer M6

All 20 are on three nets (net432, net608 and net620), on M6 along the top
edge of the south lane row, against u_lane2's obstruction and the VSS
straps. The stage now routes the nets of the router's report again, twice at
most, and ``make eco-resume`` takes a stopped route's database on from there.
The fourth pass's ECO (top-eco-4) repaired to +31.0 ps of setup and +5.0 ps
of hold before routing and went 15,593, 3,581, 2,222, 161 and 52, and was
killed by the kernel in its fifth pass, again for memory.

Not run
-------

No pass has a finished ECO database, so sign-off has not read the third or
fourth pass: its slack, electrical, DRC, LVS and record are open, and so are
flat timing, the hand-off and the top ECO level on a finished pass. A resume
of top-eco-3r with the three nets freed (top-eco-3r-resume) met 589
violations in its first pass and 390 at 80% of its second, and was
stopped unfinished. Whether freeing a stubborn route's nets among the kept
wires converges on this top is therefore not known yet.

Register leaves and the lane's views (fifth pass, to global route)
------------------------------------------------------------------

The top's own register spread (56.5 ps at SS, 45.0 ps at FF on the routed
fourth pass) is already in the tree builder's output. On the fourth pass's
placement, the register tree alone spread the top's registers over 77.2 ps at
SS on placement estimates, 72.6 ps among the free registers, and none of its
settings moved that by more than 5 ps (cts-trial-1):

=========================================== ==========
Register tree setting                        Spread, SS
=========================================== ==========
stock (-sink_clustering_enable)             77.2 ps
-balance_levels                             77.2 ps
-sink_clustering_size 10, diameter 30 um    92.4 ps
-distance_between_buffers 60                77.0 ps
-obstruction_aware                          77.2 ps
-sink_clustering_levels 2                   77.2 ps
=========================================== ==========

The tree stage now gives every early register leaf copies of its driver ahead
of its registers, a stage a round, up to the latest leaf at SS, and then sizes
each leaf's driver for the means nearest the targets at SS and FF (the fast
corner's target is its median leaf). With the latest leaf as the target the
registers spread 29.7 ps at SS and 32.0 ps at FF on placement estimates, with
1,252 stages; with the 97th percentile leaf, 28.9 and 37.8 ps with 833
(cts-trial-2). Swapping the clock gates' RVT cell for its LVT twin gained
2 ps at SS and nothing at FF, and was left out.

On the fourth pass's placement through global route (top-grt-p5-1), with
1,088 leaf stages:

================================= =============== ===============
Figure at global route            fourth pass     leaf stages
                                  top-grt-8       top-grt-p5-1
================================= =============== ===============
Register spread, FF               44.7 ps         27.7 ps
Register spread, SS               55.8 ps         58.5 ps
Hold WNS / TNS at FF              -14.3 / -2112.7 -6.1 / -34.1 ps
Hold buffers                      1,418           1,404
Standard cells                    17,595          18,685
================================= =============== ===============

At SS the spread stays, because the registers behind the 18 clock gates land
28 ps after the free ones there and 11 ps after at FF: the gate is an RVT cell
in a tree of LVT buffers, and no size of one leaf driver matches both corners.
Nothing is routed with the leaf stages yet.

The lane's timing views were written from the lane's constraints with every
input driven by a BUFx4 and loaded with 5 fF. write_timing_model counts both
into the view, while at the top the top's own driver and wire stand in front
of the pin as well. On the rebuilt lane's final database at FF (view-drive-1):

================================= =============== ===============
Arc at FF                         driven, loaded  undriven
================================= =============== ===============
smp_data[73] hold                 111.97 ps       121.17 ps
cfg_wdata[3] hold                 109.53 ps       118.67 ps
rdo_pull hold                     92.98 ps        104.49 ps
rdo_data[5] clock to output       221.01 ps       213.97 ps
data input capacitance            5.74 fF         0.74 fF
================================= =============== ===============

Every difference hides hold misses at the top by 7 to 12 ps. The views are now
written with both commands left out (flow/scripts/view_constraints.tcl). The
fourth pass and its ECO were built and repaired on the old views, with the
20 ps lane hold margin on every path into or out of a lane; flat timing on
that pass reads the lanes' own netlists and is the check on it.

The ECO route's last shorts (fourth pass)
-----------------------------------------

Alone on the machine, the fourth pass's ECO with every net routed again
(top-eco-5, 8 threads) went 15,593, 3,581, 2,222, 161, 52, 15, 10 and 6
violations, then stood at 18 to 21 until the router's 64th pass. The stage's
second route of the report's two nets, on the same guides, stood at 24 to 32
and was stopped. The router's report was written over by that second route, so
the shorts were found again from the stopped database, by intersecting every
signal net's M6 shapes and vias with the supply shapes and the lanes'
obstructions: all lie on net608 and net620, on M6 at y 50.7 to 51.1 um over
u_lane4 (x 372.5 to 413.3 um), against the lane's M6 obstruction and the VDD
and VSS vias of its supply straps.

Both nets run from a sample input's buffer in the south pin strip (input609
at y 1.3 um, under u_lane4) to a hold buffer that the repair had placed in the
channel west of u_lane4, 48 um up (hold8371 at x 370.1, y 49.0 um). The global
route reached the channel over the lane: up on M7, which may cross a lane, then
west on M6, which may not. The router could not leave those guides. The third
pass's 20 stuck shorts (net432, net608, net620) were of the same kind.

A resumed ECO route now moves the hold buffers on the stuck nets beside their
drivers, so that the buffer's input net stays in the pin strip and its output
net runs to the sample register as the input net ran before the repair; it
routes those nets globally again with the lanes in their routing view and
frees them (eco_route_nets, flow/trig_top/eco_route.tcl). Each attempt's
report is now kept.

The resumed route (top-eco-5-resume, make eco-resume with the two nets in
eco_route_nets) moved hold8371 beside input609 and hold8023 beside input621,
routed their four nets globally again, and went 326, 323, 323, 22, 5, 1 and 0
violations. Its stages up to finish are those of commit eb90354; the ECO
scripts are those of commit a6d7d06. On its extracted wires it reads +26.6 ps
of setup at SS and -8.2 ps of hold at FF against the flow's 20 ps lane margin
(TNS -31.2 ps; the worst is a scan hop between two readout registers that
capture from the lanes, which is +11.8 ps at the constraints' own 8 ps).

=================== ======= =============
Hold buffers        routed  after the ECO
                    pass 4  top-eco-5-
                    (grt)   resume
=================== ======= =============
Sample inputs       745     1,579
Other inputs        48      67
Spine to lane       0       0
Lane to spine       146     184
Spine internal      131     157
Scan                348     505
All                 1,418   2,492
=================== ======= =============

The sample inputs' class doubled in the ECO: on the routed wires their
registers sat up to 24 ps after the top's mean at FF (the tree's spread), and
the port budgets count from the mean. The register tree's leaf stages
(above) are the change aimed at that class; they have not been routed.

Sign-off of the fourth pass
---------------------------

The first whole sign-off run of the finished database (rec-top-p4) passed
every check that it reached but two. Electrical passed, so the pending row for
pin slew had nothing left to hold and failed as stale. Slack missed hold at FF
by 5.2 ps on 4 of 10,815 endpoints, 10.7 ps in all, the worst from
smp6_data[118] through input849 into lane_smp_data[886]. Sign-off times each
corner in a session of its own, so the input budgets count from the register
nearest the mean at FF alone (u_readout.u_fifo.entry[2149], 335.0 ps early).
The ECO repaired with both corners loaded, from another register, and the
worst sample register is clocked 29 ps after sign-off's.

``make eco-hold-swap`` loads FF alone, as sign-off does, and read the same
-5.2 ps. It swapped three input buffers (input849, input643, input632) and
then two capturing registers (lane_smp_data[886] and the readout skid's
hold_valid) for their RVT twins, which keep footprint and pins, so no wire and
no parasitic changes: -5.2 ps became +0.1 ps at FF, and setup at SS alone stayed
at +1.4 ps (hold-swap-1).

The whole run with --record on the swapped database (rec-top-p4swap) passed
27 checks, DRC (326 windows), LVS, IR drop (1.42% VDD, 1.41% VSS), slack
(+1.44 ps setup, +0.05 ps hold) and electrical among them, and failed levels:
the check looks for the lane's own run beside the run's output folder and
under build/signoff, and took so_lane_full3, from before the readout FIFO's
last RTL change, since so_lane_full5 lay in another build folder. Its figures
were written to runs/signoff.csv.

With the lane's signed-off run (so_lane_full5) in reach of the levels check,
the whole run on the same database gives SIGNOFF PASS with 29 checks, its
figures equal to the record (so-top-p4swap2).

Flat timing against the top's own reference
-------------------------------------------

Flat timing of the fourth pass (flat-p4-eco) missed hold by 17.9 ps at FF on
top-level paths from sample inputs. The top's constraints take the reference
register from the sign-off command's ``at_mean_arrival``. At the top, sign-off
sees each lane and SRAM as a view without registers, so the procedure ranks
the top's 4,699 registers (mean 357.4 ps at FF, u_readout.u_fifo.entry[2149]).
Flat, it ranked all 40,507 registers (mean 343.6 ps), since the lanes' means
land 5.5 to 16.9 ps before the top's (the clock bounds above), and named a
register 12.8 ps earlier. The hand-off SDC, which the chip is integrated
against, names the top's register. Flat timing now reads the top's
constraints with that one call replaced by a ranking over the top's own
registers, and reports both means in each session.

The first run with it (flat-p4swap-topref) passed in func and missed hold by
0.7 ps at FF in shift. With scan_en held at 1 in shift, each clock gate's SE
is held at 1, and OpenSTA passes no rising edge through such a gate: 9,182
registers were untimed in shift, and the mean came from the other 2,269 of the
top's. Sign-off's mean arrival in shift equals that in func (so-top-p4swap2).
The shift sessions now leave scan_en free, as the flow does, so that every
register is timed and shift and functional hold paths are checked together
at the shift period (flat-p4swap-shift).

=========================== ========== ========== ==========
make check-flat             SS setup   SS hold    FF hold
(flat-p4-topref)            func       func/shift func/shift
=========================== ========== ========== ==========
fourth pass, closed lane    +4.6 ps    +9.9 ps    +0.1 ps
=========================== ========== ========== ==========

Hold buffers across a lane from their drivers
---------------------------------------------

The stuck shorts of the third and fourth passes' ECO routes all lay on nets
whose hold buffers the repair had placed in the channel above a lane, across
the lane from their input buffers in the south pin strip. The stopped
database of top-eco-5 shows their guides: M7 across the lane with M6 jogs at
its edges, one of them overlapping the lane's top edge by 0.03 um. On that
database 34 hold buffers stand across a lane from their drivers. The ECO stage
now moves each of them beside its driver before legalisation
(flow/trig_top/hold_sides.tcl); on the stopped database the 34 were
legalised within 0.5 um of their drivers. A fresh route that still stalls
reroutes the nets of its violations with their hold buffers beside their
drivers, as the resumed route did, and the stage ends with the Vt swaps at FF
alone (hold_swap.tcl), so that ``make eco`` gives the database that sign-off
times.

The rebuild's ECO route (e2e-2)
-------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran again in the clean clone, moved from
7ddc937 to 1ffacab while the top's ECO ran; that commit changed only the
hand-off scripts and documents. The lane, its ECO and the top to its finish
were e2e-1's, and the stamps held them current. A lane rebuilt from an empty
build folder at 7ddc937 (empty-lane-1, 75 minutes) gave the same synthesis
netlist, placement and routed DEF byte for byte.

The top's ECO repeated e2e-1 pass for pass: repair to +30.6 ps of setup and
+5.0 ps of hold before routing, then 15,012 violations after the first pass
and 29 from the 8th pass to the 11th. With the 12-pass cap, the 12th pass
(the router's first stubborn-tiles pass) ended at 5. Routing those nets again
in the same session stopped in global_route with ``map::at``; the stage failed
after 3 hours, and the two top sign-off runs that followed had no database.
``make eco-resume`` then rerouted the four nets in a fresh session, after a
new global route of the whole top. Its route met 1,093 and then 326
violations, stopped on a pin without access point (u_lane2/cfg_addr[0]), and,
with that net freed, went from 1,435 to 330 in 12 passes, 323 of them metal
spacing on M1 and M2 away from the five nets (e2e-2-resume). Rerouting in the
same session then stopped in global_route with ``map::at`` again. The resume
that routed the fourth pass clean (top-eco-5-resume) thus made e2e-2's route
worse, from 5 violations to 330.

The five violations lie on two nets, each running on M7 across a lane in the
south row: net7740, from the hold buffer of a sample input in the south pin
strip (hold7741 at y = 4.6 um) to its spine register, over u_lane6, and
net3588, from a spine buffer to a readout output buffer, over u_lane2. Each has
an M6 short with the lane, 2 um inside its south edge (y = 8.06 um), and
net7740 also an M7 spacing error against a VDD strap over the whole lane.
Their guides, read from the stopped database, drop from M7 to M6 in the global
routing cell from y = 5.70 to 6.27 um. The lanes stand at y = 6.0 um and
obstruct M6 from 0.211 um inside their edge, so that cell straddles the edge
and leaves the detailed router 0.5 um of free M6 for the via stack. The
fourth pass's stuck shorts had the same shape at the north edge of a lane. The
grid's cells are 0.57 um, and the lane's edges (6.0 and 92.94 um) lie off it.
The lane view for global routing (flow/trig_top/lane_view.tcl) blocks M6 over
each lane by a region adjustment on the lane's own box. An adjustment takes
wire capacity on the cells' edges, and, as far as can be read from the global
router's model, leaves the via stack within a cell free, so nothing keeps the
drop out of a cell that straddles the lane's edge. No fix has been tried yet.
Candidates are to keep the drops of nets that cross a lane out of the edge
cells, or to set the routing grid so that the lanes' edges fall on cell
boundaries (global_route takes a grid origin, but the lanes' two edges lie
152.16 cells apart, so one origin cannot serve both). net7740's M7 spacing
error runs beside a VDD strap over the whole lane, in a guide column 0.57 um
wide next to a strap 0.544 um wide: if the global router counts a track
beside a strap as free where the spacing rule rules it out, that column had
no legal M7 track at all. This has been reasoned from the report, not
measured. Either changes the top's global and detailed routes, so the top
reruns from its global route.

The ECO stage now stops a route that ends on violations (other than pins
without access points) and lets make resume it in a fresh session, twice at
most, from 9_eco_failed.odb (flow/trig_top/top.mk), so that the stage no
longer stops in global_route. A fresh ECO first removes any stopped route of
an earlier build. This has not yet run in a full stage, and e2e-2's resume
shows that a resume need not converge: the cause at the lane edges has to be
fixed in the top's global route.
