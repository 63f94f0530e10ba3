Top flow convergence: lane edges, hold at its source, a small ECO
=================================================================

The rebuild e2e-2 passed every lane level, but its top did not finish: the
post-route ECO changed 1,031 cells, routed every net again for three hours,
and ended on five violations at the lanes' south edges. A resume in a fresh
session ended on 330 (e2e-2-resume). This record takes the causes that the
stuck routes shared, one at a time, and runs the top again from its floorplan
on e2e-2's lanes, in a scratch tree of this flow (runs s17-*). The lanes are
the ones that a build from an empty folder gives (empty-lane-1), so only the
top's stages ran. The figures of each run are in runs/runs.csv.

Layer changes at the lane edges
-------------------------------

The router's report of e2e-2's ECO route named two nets:

.. code-block:: none

   violation type: Short
           srcs: inst:u_lane6 net:net7740
           bbox = (597.1730, 8.0640) - (597.9310, 8.0960) on Layer M6
   violation type: Short
           srcs: inst:u_lane2 net:net3588
           bbox = (346.8690, 8.0640) - (347.8190, 8.0960) on Layer M6

Both nets' guides change layer from M3 up to M7 in the routing cell from
y 5.70 to 6.27 um, which straddles the lanes' south edge at y 6.0 um. The
lane's view leaves its obstructions about 0.2 um short of its edges, so the
global router saw free tracks on every layer in that cell, and the detailed
router then ran M6 into the lane. The fourth pass's stuck shorts had the same
shape at a lane's north edge.

The global router takes a blockage's capacity from the edges between the
routing cells that the blockage covers, not from the edges into them. While
it runs, the flow now puts a band of blockages over the cell that straddles
each lane edge and over the next cell on either side, with the band's
boundaries on the cell grid (flow/trig_top/lane_view.tcl). No wire below M7
then reaches a straddling cell, and no layer change can fall in one. The
edges without pins take the band on every layer of the lane's obstructions,
M1 to M6. The spine's edges, where the lanes' pins are, take it on M6 alone:

================ ====================================== ================ ==============
Run              Blockages while the global router runs Extra passes     Result
================ ====================================== ================ ==============
grt-base         none                                   4                no overflow
grt-band-1       bands M2 to M6 at every edge, straps   22, stopped      overflow
                 widened along their length
grt-strap-1      straps widened along their length      26, stopped      overflow
grt-pinned-1     bands at the pin edges, M2 M3 M4 M6    16, stopped      overflow
grt-pinless-1    bands at the edges without pins        6                no overflow
grt-band-7       edges without pins, straps widened     21, stopped      overflow
                 over the lanes
s17-grt-3        edges without pins, M6 at the pin      final route:     no overflow
                 edges (the flow)                       see below
================ ====================================== ================ ==============

The trials ran a plain global route of e2e-2's tree database on four threads.
Widening the M7 straps by their spacing table's extra 40 nm on either side,
to give the router the tracks that are really free beside them, kept the route
in overflow whether along their whole length or over the lanes alone, so the
flow has no layer set for it (strap_spacing_layers). e2e-2's M7 spacing error
beside a VDD strap therefore has no fix of its own here. With M2, M3 and M4
blocked at the pin edges as well, the spine's horizontal capacity fell short.

The incremental route after a round of repair runs no extra passes, and with
the bands it ended on one overflowed routing cell in the middle of the spine
(s17-grt-2, capacity 19, use 20). The stage now finishes with a whole route,
which ends without overflow.

scripts/lane_edge_vias.py counts the layer changes in the routing cells at a
lane's edges. Pin access at a lane pin is counted apart, and so are, at the
pin edges, the changes between the layers that the band leaves open there and
the vias that pass through M6 without an M6 wire:

==================================== =============== =============== ==============
Guides                               Judged changes  Pin access      Pin edges,
                                                                     not judged
==================================== =============== =============== ==============
e2e-2, global route (6_grt)          348, FAIL       412             421
e2e-2, ECO route (9_eco_failed)      355, FAIL       410             440
s17-grt-3, global route              0, PASS         384             540
==================================== =============== =============== ==============

On e2e-2's ECO guides, net7740 and net3588 are among the judged changes. The
540 changes that the check does not judge on the new route lie on the spine's
side of the pin edges: M2 to M5 wires of the spine in the straddling cell,
and M7 to M5 via stacks. Whether the detailed router handles those is what
the route below shows; the check alone does not show it.

Routing demand from the guides (scripts/route_demand.py; use in % of each
cell's tracks less the 25% adjustment, mean / 95th percentile):

================ ========= ========= ========= ========= ========= =========
Region, run      M2        M3        M4        M5        M6        M7
================ ========= ========= ========= ========= ========= =========
spine, e2e-2     37 / 84   16 / 67   47 / 101  9 / 34    24 / 90   5 / 30
spine, s17       37 / 84   16 / 67   46 / 101  9 / 34    24 / 90   5 / 30
south strip,     10 / 59   5 / 25    6 / 34    5 / 22    13 / 60   9 / 30
e2e-2
south strip, s17 8 / 51    4 / 25    6 / 34    5 / 22    15 / 75   10 / 30
centre channel,  21 / 67   70 / 101  4 / 22    21 / 45   2 / 15    6 / 30
e2e-2
================ ========= ========= ========= ========= ========= =========

Every port is on the south edge, so the north strip and the outer channels
carry almost nothing.

Hold at its source
------------------

scripts/hold_classes.py on e2e-1's routed top counted 1,629 hold buffers, 783
of them on the sample inputs. Their budgets count from the register nearest
the mean arrival, timed early, against the capturing sample register timed
late; the two share only the root, which at FF costs about 36 ps of derate.

The sample registers' next hops, measured on e2e-2's routed top at FF (run
hop-e2e-2): into the lanes, 31.5 ps of hold slack at worst, 40.9 ps at the
tenth percentile and 63.4 ps at the median, against the specification's
20 ps margin; the scan hops to the next register of a chain, -8.8 ps at worst
and 17.4 ps at the median. The tree stage now finds the sample registers from
the smp ports and gives them leaf groups of their own, which aim 25 ps before
the others' target at SS (about 19 ps at FF), so that nine in ten lane hops
keep their margin.

The sample registers proved to sit on the tree's latest leaves: 469.5 ps at SS
against 440.0 ps for the latest of the others (cts-s17-1). A delay stage can
only make a leaf later, so they came out 15.7 ps early at SS and 1.4 ps late
at FF. A trial moved each late group of them onto the net that feeds its
leaf's driver (cts-s17-2); the 673 moved pins loaded those nets so that the
other leaves' latest rose to 531.9 ps, the stage added 2,637 delay stages,
and the sample registers ended 20.7 ps late at FF. The trial was taken out.
Leaving the sample registers out of the target did help: the others now
balance to 440.0 ps at SS instead of 472.8 ps, with 840 delay stages instead
of 1,466.

The flow's sessions hold both corners, while sign-off times each corner
alone and counts each port budget from the register nearest that corner's
mean. OpenSTA keeps one reference pin for both the minimum and the maximum
delay of a port: setting the minimum with a second pin moved the maximum too
(run ref-test-2). The flow therefore takes the register that sign-off's FF
session takes (flow_reference in flow/trig_top/config.tcl), where the hold
budgets are tight; setup at SS then counts from a register a few ps off its
own session's, inside the setup margin.

Every repair now moves a hold buffer that stands across a lane from its
driver beside the driver (flow/trig_top/hold_sides.tcl, at the tree, global
route and ECO stages); the tree and global route stages moved none.

============================ =========== =========== =========== ===========
Hold buffers by class        e2e-2 tree  s17 tree    e2e-2       s17 global
                                                     global      route
                                                     route
============================ =========== =========== =========== ===========
Sample inputs                340         284         783         342
Other inputs                 80          63          80          63
Spine to lane                0           3           0           3
Lane to spine                88          46          135         148
Spine internal               67          67          120         193
Scan                         426         389         511         526
All                          1001        852         1629        1275
============================ =========== =========== =========== ===========

Estimates against the extraction
--------------------------------

scripts/layer_rc_estimates.tcl writes the global route's estimate of e2e-2's
top once at the kit's layer RC and once per layer with that layer alone, and
scripts/layer_rc_fit.py fits the per-layer weights that bring the estimate to
the routed extraction, over 18,275 signal nets (run rc-fit-e2e-2):

=================================== ========================== ===========
Estimate over extraction            p10 / median / p90         sum
=================================== ========================== ===========
Signal capacitance, kit RC          0.858 / 1.184 / 2.601      1.012
Signal capacitance, fitted RC       0.850 / 1.135 / 2.465      1.002
Signal resistance, kit RC           0.918 / 1.208 / 1.798      1.123
Signal resistance, fitted RC        0.889 / 1.160 / 2.010      1.042
Clock capacitance, kit RC           0.994 / 2.135 / 4.068      1.102
Clock resistance, kit RC            1.092 / 1.735 / 2.445      1.280
=================================== ========================== ===========

The kit's RC was already right on the sum for the signal nets; the spread
per net is the estimate's own and no layer weight removes it. The clock nets,
which the tree's non-default rule spaces wider, read 10% over in capacitance
and 28% in resistance, and the lane branch 20% over in capacitance. That
matches how the lanes moved once routed: in e2e-1 the tree stage put them
within a few ps of the spine's mean, and routed they landed 12.8 to 23.5 ps
early at SS, leaving the lane-to-spine paths up to 18.8 ps short of hold at
FF (top-finish-e2e). The global route stage now estimates the signal nets at
the fitted layer RC (flow/trig_top/layer_rc.tcl) and the clock nets at the
kit's times 0.907 in capacitance and 0.781 in resistance
(flow/trig_top/clock_layer_rc.tcl), merges the two estimates
(scripts/merge_spef.py) and repairs on the merged file. Both files are written
by make top-layer-rc, and check-layer-rc-selftest shows the fit failing on an
estimate read as the extraction.

============================ ======================= =======================
Global route stage           e2e-2                   s17-grt-3
============================ ======================= =======================
Round 1 estimate             -0.4 ps SS, -12.8 ps FF +10.5 ps SS, -11.2 ps FF
Round 2 estimate             +5.6 ps SS, -15.2 ps FF +20.9 ps SS, -35.8 ps FF
Stage end                    met, -5.6 ps hold FF    met, -0.2 ps hold FF
Standard cells               19,193                  18,158
============================ ======================= =======================

The second round's -35.8 ps at FF is the first estimate with the clock nets'
own RC after the repair's incremental route; its repair took it to -0.2 ps.

Detailed route and finish
-------------------------

The route stage ran on s17-grt-3 on 10 threads, without a pass cap (run
s17-route, 163 minutes):

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 14258.     first pass
   ... 3162, 2455, 309, 195, 162, 98, 31, 16, 16, 14, 14, 3, 3
   [INFO DRT-0199]   Number of violations = 1.        15th to 30th pass (3 in the 25th)
   [INFO DRT-0199]   Number of violations = 0.        31st pass

No pass after the 15th gained anything but the last violation, so the route
stage now stops at 20 passes and make routes the nets of the violations left
again in a fresh session, with their hold buffers beside their drivers
(flow/trig_top/route_resume.tcl, sharing flow/trig_top/reroute.tcl with the
ECO). That resume has run only on e2e-2's stopped ECO route, stopped by hand
in its first pass (run rr-test-1), not yet in a route stage.

On the extracted wires (s17-finish) setup met at SS (+0.1 ps, against
-13.7 ps in e2e-2), but hold at FF read -25.7 ps (TNS -946 ps, about the same
as e2e-2's), against -0.2 ps at the end of the global route stage. The worst
paths run from u_lane5 and u_lane4 into u_merge.pair_best with the 20 ps lane
margin, then scan hops between sample registers and the sample inputs. On the
worst one the launch moved 10.6 ps later once routed, and the capture 38.7 ps:

=========================================== ================ ================
Clock arrival at FF (ps)                    Global route,    Routed,
                                            merged estimate  extracted
=========================================== ================ ================
u_lane4 to u_lane7 clk pins                 175.4 to 175.9   187.8 to 189.1
u_lane0 to u_lane3 clk pins                 177.7 to 177.8   192.4 to 193.0
u_merge.pair_best[41] clock pin (latest)    352.1            390.8
=========================================== ================ ================

The clock nets' fitted RC is a sum over all of them, and the estimate over the
extraction spreads from 0.99 to 4.1 (tenth to ninetieth percentile) per net,
so one weight can't place a given leaf. A register tree leaf in the spine
arrived 38.7 ps later routed than estimated. The routed clock, not the signal
estimate, is what the global route's hold repair still misses; the next step
is to route the clock nets before the signal repair, or to time that repair on
the clock nets' own routed wires.

The ECO on the routed top
-------------------------

The ECO stage (s17-eco) read +0.1 ps of setup at SS and -25.7 ps of hold at
FF. The slew repair and the sizing and Vt swaps together took setup to
+30.3 ps and added 185 instances, and the hold repair then took hold to +5.0 ps
before routing: 808 new or resized cells in all, not the fewer than 200 aimed
at, and no hold buffer across a lane. Routing only the 1,579 nets of those
cells among the kept wires went:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 7430.     first pass
   [INFO DRT-0199]   Number of violations = 962.
   [INFO DRT-0199]   Number of violations = 8299.
   [INFO DRT-0199]   Number of violations = 1819.

The run was stopped in its fifth pass when this record was written, so the
ECO's own route does not converge yet and its database has no sign-off.
e2e-2's ECO, which routed every net again, went down at its third pass
(15,012, 3,520, 2,365, 272, ...); routing only the changed nets rises there.
Both point back at the size of the ECO: the routed clock, not the route, is
what has to come closer to the global route's estimate.

Stage times
-----------

Each stage prints its wall time, and the full run prints each step's. The
lane built on 8 threads gave the same netlist, routed DEF, ECO DEF and SPEF
byte for byte as on 4 (lane8-1 against empty-lane-1), and sign-off the same
figures (so-lane8), so every level now builds on 8 threads, the top's detailed
routes on 10. The mutant proofs and the reset check, which read RTL only, run
beside the lane's build.

================ ============================ ============================
Stage            Lane, 4 threads              Lane, 8 threads (lane8-1);
                 (empty-lane-1)               top on e2e-2's lanes (s17)
================ ============================ ============================
synth            20 s                         16 s; top not run
floorplan, pdn   14 s                         11 s; 13 s
place            93 s                         75 s; 51 s
cts              48 s                         43 s; 338 s
grt              46 s                         40 s; 348 s
route            2245 s                       1349 s; 9781 s (31 passes)
finish           2003 s                       1226 s; 56 s
eco, gds         30 s                         29 s; see the ECO
Whole level      about 75 min                 47 min; not finished
================ ============================ ============================

At these figures one make signoff from an empty folder takes about 47
minutes of lane, 12 of top stages to global route, 2 h 45 of top route and
the ECO and sign-off after it, so it does not yet fit five hours: the top's
route is the step to cut.
