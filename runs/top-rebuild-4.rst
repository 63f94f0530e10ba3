Top rebuild, fourth attempt: the routed clock, the incremental route, the first pass
====================================================================================

s17 rebuilt the top from its floorplan on e2e-2's lanes and routed it to no
violations in 31 passes, with setup met at SS, but read -25.7 ps of hold at FF
once routed, because the routed register tree landed later than the global
route's estimate; its ECO then changed 808 cells and its route of their nets
did not converge (runs/top-convergence.rst). This record measures three of the
causes on s17's databases and tries the first fix in a scratch tree of this
flow (runs t22-\*). The figures of each run are in runs/runs.csv.

Where the routed clock lands
----------------------------

``scripts/top_clock_latency.tcl`` gives every flop's clock arrival. On s17,
the arrival once routed less the arrival that the global route stage
estimated, at FF:

.. code-block:: none

   top's 4,699 flops   mean 18.7 ps   10.3 to 37.0 ps
   lanes' clock pins                  11.4 to 14.3 ps

The shift is not proportional to the estimated latency (correlation -0.14),
so no one weight on the clock's RC can take it up. Most of it lies above the
last stage: the flop's arrival less its leaf buffer's input arrival moved by
3.8 ps on average (7.9 ps at the 90th percentile), the arrival at the leaf
buffer's input by 14.9 ps (hold-shift-s17). To tell a wrong estimate
from the route, the 1,616 clock nets of s17's global route were routed in
detail alone, every other net's guides cleared (clock-first-1: 1,904, 34, 7
and 0 violations in 932 s on 10 threads), and extracted. Against s17's routed
top, that extraction is no better than the estimate:

.. code-block:: none

   routed top less the clock routed alone, FF
   top's flops         mean 17.2 ps    9.6 to 31.7 ps
   lanes' clock pins                   15.5 to 19.8 ps

Routed alone, the clock nets land where the estimate put them; routed with the
signal nets beside them they land about 17 ps later. The shift comes with the
neighbours, which is what the tree's non-default rule (twice the spacing)
already cured on the lane branch, where coupling had clocked lanes 4 to 7
16 to 24 ps late (top-finish-5). Only 93 of the 1,616 clock nets had the rule.

Routing the clock first on the tree's rule
------------------------------------------

In a scratch tree (t22), the global route stage gave every clock net the
tree's non-default rule, routed the clock nets in detail alone after the first
global route, extracted them, kept their wires for the route stage, and timed
every repair of the stage on that extraction with the signal nets estimated;
the cells on clock nets were held in place during the repair. It was stopped
in the clock nets' own detailed route:

* the first global route took 16 minutes against about one and a half in s17,
  and its report named 5 overflowed routing cells, one at 415 uses of 18
  tracks at (404.1, 104.9) um, where the sixteen clock gates of the readout
  FIFO each start a subtree along the whole spine and their buffers stand
  together;
* the clock nets' detailed route alone met 3,378 violations in its first pass
  (34 minutes on 8 threads) against 1,904 without the rule, and stood at 1,742
  at 60% of its second pass after another 25 minutes.

1,082 of the 1,616 clock nets drive no register: 413 of them are the register
tree's delay stages and 384 the FIFO gates' subtrees, so the rule cannot be
kept to the nets above the leaves at much less cost. At that cost the stage
alone would take over an hour, and this attempt could not have been routed
within this session.

Where routed hold misses
------------------------

On s17's routed top, 220 endpoints miss hold at FF (hold-shift-s17): 149 from
the sample ports, 51 from the lanes' outputs and 20 between flops (scan hops
among the sample registers). For the 71 paths launched by a flop or a lane,
the capture flop's clock moved later than the launch's by 10.6 ps at the
median, 21.8 ps at the 90th percentile and 25.1 ps at worst, against -0.2 ps
of hold at the global route. The worst are lane outputs into u_merge.pair_best,
whose clock moved 33 to 36.5 ps while the lanes' moved 11.4 ps. A repair at the
global route that aims that much above zero should leave the worst near -5 ps
once routed.

Two scratch trials on s17's tree (its tree stage, rebuilt, is byte for byte
s17's) give that repair 20 ps (``grt_hold_margin``):

========= ============= ====== ============ ============= ============== ============= ===== ==========
Run       Hold target   Cells  Hold buffers Sample inputs Spine internal Lane to spine Scan  Hold at FF
========= ============= ====== ============ ============= ============== ============= ===== ==========
s17-grt-3 0 ps          18,158 1,275        342           193            148           526   -0.2 ps
t23-grt   20 ps         23,733 6,842        1,691         440            241           4,285 0.0 ps
t24-grt   20 ps, scan 0 20,763 3,880        1,691         1,214          293           532   -0.8 ps
========= ============= ====== ============ ============= ============== ============= ===== ==========

In the flow's session the hold checks at SI stay with scan_en held at 0 (on
s17's global route, 3,260 SI pins under 20 ps of hold slack at FF either
way), so t24 lifts them out of the first repair with a false path and repairs
them to zero afterwards. A 20 ps target costs about
2,600 hold buffers more than s17's, taking the top to 20,763 cells against
the specification's estimate of 15,000 (s17: 18,158). t24 is routed to read
what the target buys once routed; whether the flow can carry that many
buffers is a separate question.

t24's detailed route (10 threads, capped at 20 passes) went 15,071, 3,670,
2,605, 296, 94, 64, 54, 38, 38, 15, 13, 12 and 12 violations in its first 13
passes, about as s17's did (14,258, 3,162, 2,455, 309, ... 14 in its 12th),
in 3 hours. It was still routing when this record was written, so its routed
hold at FF, the figure that the trial is for, is not read yet: the next
session has to run it again from its global route.


The incremental route
---------------------

Routing a few nets among kept wires started with hundreds of violations in
every trial so far. By construction the ECO leaves none of the causes first
suspected: every net on a moved, resized or new cell loses its wires, and a
whole global route gives every net new guides. Scratch routes of s17's routed
top, with nothing else changed, count where the violations come from:

================ ============================================ =================== ===================
Run              What was routed again                        First pass          Second pass
================ ============================================ =================== ===================
keep-all-1       nothing: every wire and guide kept           172 at 30%, stopped
keep-few-1       the 102 nets of 51 hold buffers, every other 396 (52 min,        319
                 net's guides cleared                         3 threads)
keep-few-2       the same, with the tree's non-default rule   77 (31 min)         0 (65 min in all)
                 taken off the nets whose wires are kept
s17-eco          the 1,579 nets of the ECO's 808 cells        7,430               962
================ ============================================ =================== ===================

keep-few-1's 319 violations after two passes are all metal spacing on M1 and
M2, 284 of them in the spine: 218 against VSS or VDD, and on their other side
mostly clock nets of the readout FIFO's gated subtrees and hold_clk, which
carry the tree's non-default rule (twice the spacing) and were not routed
again. Read back, a kept wire of such a net is held to the rule's spacing at
the supply rails beside its pins, which the router's own route of it was not.
e2e-2's resume stood on 330 violations of the same kind (323 metal spacing,
236 on M2 and 77 on M1, run e2e-2-resume), 280 of them in the spine
(scripts/route_violations.py). Taking the rule off the nets whose wires are
kept, before the route, removes them: keep-few-2's first pass met 77, none of
them spacing to a rail, all on the rerouted nets' own layers.

The flow now does that at every route that keeps wires: the ECO's route and
its resume (flow/trig_top/eco_route.tcl) and the route stage's resume
(flow/trig_top/route_resume.tcl). The rule has done its work once a net is
routed; a net that is routed again keeps it. The ECO's size still counts:
at keep-few-2's 77 for 102 nets, the 1,579 nets of s17's 808 cells would
start near 1,200.

In both keep-few runs the reported wire length of 1,001 of 1,002 sampled nets
that were not routed again changed, so the router rewrites wires that it was
not asked to route; by how much, and what that does to their timing, was not
measured.

The ECO again, with the rule off the kept nets
----------------------------------------------

The ECO stage of this flow, run again on s17's routed top (eco-s17-2, 4
threads), repeated s17-eco's repair exactly (808 new or resized cells, 1,579
nets to route again) and then took the rule off the 93 nets whose wires it
kept:

.. code-block:: none

   s17-eco      7,430   962    8,299   1,819   (stopped)
   eco-s17-2    6,847   468    DRT-1231 in the third pass: u_lane6/rst_n had no access point
                route again from its first pass with that pin's net freed:
                7,225   834   728   371   367 (eight passes)   stopped at the 12-pass cap

The first pass lost what the kept clock nets had added (M1 metal spacing 78
to 0, M2 554 to 311); the rest, shorts and end-of-line keep-outs on M2 to M4
and M6, belongs to the 1,579 rerouted nets themselves. The second pass read 468
against 962; the third, where s17-eco swung back up to 8,299, stopped on the
lane pin before its count. A pin that loses its access point in the middle of
the route still restarts the route from its first pass. The restarted route
stood at 367 from its fifth pass to its twelfth, the router spending no time
on them, and the stage stopped at its cap. scripts/route_violations.py puts
338 of the 367 in the spine, 204 on M2 (shorts and end-of-line keep-outs), 40
of them against VDD or VSS: what is left is the density of 1,579 nets routed
again in the spine, not the rule.

The full route's first pass
---------------------------

s17's route met 14,258 violations in its first pass, by type and layer:

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    234      0    200      0    193      0    238      0
   EOL                  0    439      0    138      0    326      0     36      0     32      0     42
   Metal Spacing       12    229      0    565      0    540      0    137      0    327      0    132
   Recheck              4   1113      0   1022      0    714      0    185      0     79      0      8
   Short                0    882     35    372      5    672     34     86     27    598     19     93
   eolKeepOut           0   2217      0    370      0   1492      0    150      0    135      0    126

M2 (4,880) and M4 (3,744) hold most of them, end-of-line keep-outs first: the
layers where the spine's dense logic reaches its pins and where the spine
runs at 101% of M4 in its 95th percentile (runs/top-convergence.rst). Passes
0 to 12 took it to 14 violations in about 1 h 55 min, and the last one took
another 45 minutes and 18 passes. The router writes its report with places
only at its end, so the classes by region were not read; the next trial
writes one after the first pass (``-drc_report_iter_step``).

State and next
--------------

The flow on main takes the rule off kept nets before every route that keeps
wires (keep-few-2). The clock rule on every net (t22) and the 20 ps hold
target (t23, t24) are in scratch trees only; the flow's global route stage is
unchanged. Next:

* read t24's routed hold at FF and its hold buffers by class once routed; if
  the target buys a routed top within -5 ps, weigh its 2,600 buffers against
  a clock tree whose routed arrival the estimate places, such as one that
  gates the readout FIFO's banks near their registers instead of sixteen
  subtrees along the spine;
* make the ECO small enough for the spine: eco-s17-2's route, with the rail
  spacing gone, still stood at 367 violations in the spine after its cap; and
  find why u_lane6/rst_n lost its access point;
* read the first pass's violations by region with scripts/route_violations.py
  on a report written after that pass.
