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
