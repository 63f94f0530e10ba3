Top rebuild, fifth attempt: the global route's clock estimate
=============================================================

runs/top-rebuild-4.rst left t24 routing: s17's tree, with the global route
stage's hold repair aimed 20 ps above zero on the functional paths and at zero
on the scan hops. This record reads t24 once routed, finds why its routed
clock still landed later than the stage had estimated, and changes the stage's
estimate. The figures of each run are in runs/runs.csv.

t24 routed
----------

t24's detailed route (10 threads) reached no violations in its 14th pass
(15,071, 3,670, 2,605, 296, 94, 64, 54, 38, 38, 15, 13, 12, 12, 0), in
3 h 16 min, with a peak of 31.6 GB. The finish stage's timing (t24-finish):

.. code-block:: none

   ss  setup WNS  -40.5 ps  TNS  -80.3 ps   hold WNS  -12.1 ps
   ff  setup WNS    0.0 ps                  hold WNS  -22.8 ps  TNS -208.3 ps
   standard cells 20,763

At FF, 39 endpoints miss hold: 26 scan hops (worst -22.8 ps, among the sample
registers lane_smp_data[646] to [663]), 11 lane outputs into
u_merge.pair_best (worst -8.1 ps), one sample input (-0.9 ps) and one flop
path. Against s17's routed top (220 endpoints, -25.7 ps), the 20 ps target took
the functional paths out but left the scan hops. At SS eight endpoints miss
setup, all readout FIFO paths (u_readout.word_valid into u_fifo.entry,
req_target into the FIFO's clock gates, write_pointer into read_select).

Why the routed clock landed late
--------------------------------

The stage times its repairs on an estimate that it writes as SPEF and reads
back (signal nets at the layer RC fitted to a routed top, clock nets at the
clock nets' own fit, merged by scripts/merge_spef.py). Two faults were in it.

*Nets named like instances.* insert_buffer numbers a buffer and its new net
from one counter, so 842 of the tree's nets (839 leaf delay stages, 3 register
delay stages) carry the name of another instance. Read back, the SPEF's inner
nodes of such a net (``clk_leaf_delay6166:6``) are taken for pins of the
instance ``clk_leaf_delay6166``; the stage's log shows STA-1652 up to the
warning limit, and those nets lost part of their wire. The finish stage
renamed them only after routing. Renamed before the estimate, the register
clock moves about 4 ps later on average (routed less estimated, mean 20.8 ps
before the rename, 17.1 ps after; run est-t24).

*The clock nets' fit.* The clock nets' own layer RC (capacitance x0.906,
resistance x0.826) was fitted on e2e-2's 275 clock nets, most of which carried
the tree's non-default rule. t24 has 1,616 clock nets and 93 with the rule. At
FF, the routed arrival less the estimated one, on t24's global route database
with the nets renamed (scripts/top_clock_latency.tcl; est-t24):

.. code-block:: none

   clock nets estimated at        flops: mean   min     p10    median  p90    max    lanes
   their own fit (the stage's)          17.1    8.7    11.7    15.2   22.6   37.6   12.9 to 14.1
   the kit's layer RC                    0.9   -9.5    -4.8     0.7    3.9   15.9   -5.7
   the rule's nets at the fit,          12.8    2.7     6.9    12.9   15.6   27.1   13.0
   the others at the kit's

The kit's layer RC places the routed clock best. What it leaves is a shift by
branch: grouped by the tree's sixteen fourth-level buffers, the flops' mean
shift runs from +11.4 ps (clkbuf_4_11, 139 flops) and +9.8 ps (clkbuf_4_5, 307)
to -6.5 ps (clkbuf_4_14) and -8.5 ps (clkbuf_4_15, 129), with under 5 ps
within a branch. A hop between two branches can therefore meet up to about
20 ps of routed shift that no single estimate takes up.

What that leaves for hold, path by path: the hold slack at FF of t24's 708
endpoints within 10 ps of missing, routed less estimated with the clock at the
kit's RC (the stage's estimate in brackets):

.. code-block:: none

   class            paths  median          tenth percentile  worst
   lanes' outputs      40  -16.5 (-21.2)   -19.3 (-25.9)     -21.9 (-28.4)
   sample inputs       10  -11.7 (-20.4)   -14.6 (-21.9)     -16.9 (-23.3)
   scan hops          657   -0.5 (-1.1)     -3.4 (-4.7)      -20.0 (-25.8)

The lanes' outputs lose most where the capturing flop sits on a late branch:
u_lane4/vio_kind[2] into u_merge.pair_best[43] lost 21.3 ps, 16.1 ps of it at
the capture clock (clkbuf_leaf_136, fed by clkbuf_4_11, whose input slew went
from 67.6 ps estimated to 100.8 ps routed) and 4.5 ps at the lane's clock pin.
So a 20 ps target on the functional paths leaves the worst about 2 ps short
once routed, and the scan hops at zero leave a few tens of them to the ECO.

The signal nets' fit was made again on t24's routed top (top-layer-rc,
run rc-fit-t24): no layer's weight moved by more than 5% (M3's resistance
x1.05, M5's capacitance x0.98), so the committed fit stands.

Setup
-----

The eight setup misses are the readout FIFO's broadcast nets. On the worst,
u_readout.word_valid into u_fifo.entry[1279], the data arrived 105 ps later
once routed than the global route estimated, on five buffered stages of nets
of 15 to 21 fF and 3.3 to 5.6 kOhm whose extracted capacitance and resistance
came out 10 to 17% above the estimate (net5480: 18.2 fF and 5,065 Ohm estimated,
21.0 fF and 5,571 Ohm routed). Such long nets are the worst tenth of the fit
(nets over 10 fF: estimate over routed capacitance 0.785 at the tenth
percentile). The 20 ps setup target of the stage does not cover them; the ECO
stage sizes them.

The change
----------

The global route stage now renames the nets that share an instance's name
before its first estimate (flow/trig_top/net_names.tcl, also sourced by the
finish stage, which then finds none), estimates the clock nets at the kit's
layer RC, and keeps t24's targets: 20 ps on the functional paths, then zero on
all with the scan hops included. The clock nets' own fit is no longer written
(flow/trig_top/clock_layer_rc.tcl removed); top-layer-rc still prints its
ratios.

On s17's tree (the tree stage is unchanged), the changed stage (t27-grt, 4
threads) ended without overflow, setup +0.0 ps at SS and hold +0.0 ps at FF,
21,191 standard cells, with hold buffers by class (scripts/hold_classes.py):

.. code-block:: none

   run       total  sample inputs  other inputs  spine to lane  lane to spine  spine internal  scan
   t24-grt   3,880  1,691          79            71             293            1,214           532
   t27-grt   4,302  2,070          95            53             364            1,239           481

The 379 more sample-input buffers are the paths that t24 routed short: the
stage now sees their capture clocks where routing puts them.

The ECO's route
---------------

The ECO stage on t24's routed top (t26-eco-1, the stage as on main) repaired
slew with 192 buffers on 171 nets (175 nets within the 20% slew margin, of
which 24 broke the 320 ps limit at SS once routed), sized 26 cells for setup
and put in 196 hold buffers for 179 endpoints under its 5 ps target: 416 new
or resized cells and 797 nets to route again. Its detailed route went 5,984
and 380 violations in its first two passes, then stopped at the start of the
third on ``lane_smp_data[318]$_DFF_P_/SE`` without an access point
(DRT-1231), freed that pin's net and began again: 6,398 in the first pass of
the second attempt.

The same has happened in every ECO route so far, and always at the start of the
third pass, on a pin of a net that the ECO had not touched:

.. code-block:: none

   run          pin without an access point       passes before it
   s17-eco      u_lane2/cfg_addr[0]               7,430   962
                u_lane6/rst_n                     8,299   1,819   (second attempt)
   eco-s17-2    u_lane6/rst_n                     6,847   468
   t26-eco-1    lane_smp_data[318]$_DFF_P_/SE     5,984   380

So the 8,299 that runs/top-rebuild-4.rst read as s17-eco's third pass was the
first pass of its second attempt. No cell within 3 um of
``lane_smp_data[318]`` was new, resized or moved (probe on the repaired
database), and its net, net5997, was not among the 797. The first two passes
rip up only the nets that the route was given; the third rips up nets around
the violations as well, and meets there a pin whose access the router had not
prepared.

Clearing the guides of every net whose wires are kept (t26-eco-2, a scratch
change) did not keep the router off them: 7,136 and 362 violations in the first
two passes, and the same stop at the start of the third on the same pin. The
router's pin access had scanned all 23,591 instances and reported no pin
without an access point at the start of each route, so the stop is not a pin
that the route left unprepared.

The late change on the lane rebuilt under the budget split stopped the same
way: DRT-1231 on ``loop_filter.proportional[7]/SI`` at 40% of the third pass
(rel11-1), where its route has no retry.

Routing in rounds of the router's first two passes only, each round freeing
the nets of the last round's violations, avoided the stop but did not converge,
at either level (scratch trees; the cap is ``-droute_end_iter 1``, since the
router counts from 0 and a cap of 2 ran on into the third pass, t30-eco-1):

.. code-block:: none

   run            round 1               round 2
   t30-eco-3      5,984   380 (328 nets)   4,560   645 (374 nets)    top, t24's ECO
   t31-lane-eco     678   231 (109 nets)     744   290 (116 nets)    late change, rebuilt lane

Two passes leave each round about where the last began; the later passes, which
are the ones that tidy up, are the ones that meet the stop. The rounds were not
kept: the ECO stages on main are as before (the top's frees the pin's net and
routes again, twice at most, then resumes in a fresh session on the
violations' nets; the lane's stops).

The rebuild from an empty folder
--------------------------------

``SIGNOFF_RECORD=1 make signoff`` was started from an empty build folder in a
clean clone at 6996691 (run rel11, first attempt, 10:00 UTC):

* the lane rebuilt under the lane budget split (first built so: the released
  lane predates the split) in 45 min on 8 threads (route 1,194 s, finish
  1,259 s), and sign-off passed at it: SIGNOFF PASS, setup +11.4 ps, hold
  +4.7 ps, 26,355 cells after synthesis;
* the lane's hand-off stopped on the missing top clock tree report that its
  budgets read, since it ran beside the top's build (fixed in
  scripts/signoff_all.sh: the lanes' hand-offs now follow the top builds);
* the top's global placement diverged in channel 4's sample region
  (GPL-0323) and reverted to a step at 17.5% overflow; legalization moved cells
  14.2 um on average and added 56% of wire length, setup read -529 ps at SS,
  and the tree stage stopped on 8 cells it could not legalize (DPL-0036). The
  lane views differ from e2e-2's in pin capacitances and one obstruction edge
  (0.181 against 0.211 um), and that was enough to tip the placer.

Three placements of the same floorplan, 4 threads each:

.. code-block:: none

   run                   density penalty        result
   place-phi-1           growth capped at 1.03  converged in 603 steps, setup met, 14,974 cells,
                                                legalization +1% wire length
   place-penalty-1       initial 1e-4           diverged as the default had (stopped)
   place-phi-2           the stage as changed   converged, as place-phi-1
   place-diverge-check   the stage at 1.05      stopped on its own check: "global placement diverged"

The top's place hook now caps the penalty's growth at 1.03
(``place_max_phi_coef``) and fails the stage when the placer reports a
divergence. The run was stopped and started again at 0291be8 in the same
folder (second attempt, 11:29 UTC): the lane's stages were taken as built
(their stamps unchanged), the lane's sign-off ran again and passed, and the
top's placement (146 s on 8 threads) gave place-phi-2's result to the cell. Its
tree stage took 500 s, and its global route (447 s) ended without overflow at
20,118 standard cells, setup met at SS and two hold misses left to the ECO
(-8.3 ps at FF on scan_in[17] into a FIFO entry's scan input, -7.5 ps at SS).
It put in 3,066 hold buffers (scripts/hold_classes.py): sample inputs 880,
other inputs 72, spine to lane 5, lane to spine 550, spine internal 1,199, scan
360; on s17's tree the same stage had put in 4,302 (t27-grt).
Its detailed route started at 12:12 UTC on 10 threads.

The second attempt's route, and the machine's memory
----------------------------------------------------

The second attempt's detailed route (rel11-2) went 13,106, 2,771, 1,907, 66, 13,
8 and 8 violations in its first seven passes, in 1 h 40 min on 10 threads,
well ahead of t24's (15,071, 3,670, 2,605, 296, 94, ...). In its stubborn-tiles
pass it grew to 31.2 GB, and with the ECO trial t30-eco-3 (18 GB) beside it
the kernel killed it for memory; the stage's resume then found no stopped route
to take up. t24's route had peaked at 31.6 GB in the same pass, after staying
under 19 GB for its first passes. A top route leaves room for nothing else of
its size: the full sign-off runs only the lane's steps beside it (the late
change's route peaks at about 12 GB), and trials must not overlap its last
passes. An earlier trial, t30-eco-2, had been killed the same way beside the
route and the late change's route.

State and next
--------------

On main: the global route stage's estimate (nets renamed, clock nets at the
kit's RC, t24's targets), the capped and checked placement, the lanes' hand-offs
after the top builds, and the RTL proofs waited for at the end of the full
sign-off. rel11-build holds the second attempt's databases up to the top's
global route (6_grt.odb at 0291be8) and the lane's levels; the lane passed
sign-off there. Next:

* run ``SIGNOFF_RECORD=1 make signoff`` again in that folder at the landing
  commit, with nothing else of size on the machine: it resumes at the top's
  detailed route (about 2 h) and goes on to finish and the ECO;
* make the ECO routes converge at both levels: every ECO route so far stops on
  DRT-1231 in its third pass, on pins of untouched nets whose access the
  router reported as prepared, and neither clearing the kept nets' guides nor
  rounds of two passes cured it; the late change's route has no retry at all,
  so on the rebuilt lane that level does not build yet;
* read the top's routed hold at FF before the ECO on rel11's route, against
  the -5 ps aimed at before any change after routing.
