Top global route: M7 over the lanes
===================================

The first global route of the top after its clock tree had no overflow, but
the slow corner read -255.4 ps (run top-grt-1). The worst paths ran from the
sample ports to their spine registers:

.. code-block:: none

   smp4_data[85] (in)                         1053.32
   input682/Y (BUFx2)     67.59 fF    66.71    1152.78
   lane_smp_data[597]$_DFF_P_/D     464.22    1617.00
   slack (VIOLATED)                             -255.39

The input buffer stands on the south edge at x = 449 um, and the register
93 um straight north of it, just above lane 4. The route guides of that net
went 80 um west along the south margin on M2 and M4, up the centre channel
on M3, and back east along the spine on M2, with no M7 at all. Only 2% of the
top's wire was on M7.

The global router's resource table showed why. M7 had 902,824 track
segments with the lanes in place and 3,770,434 with them removed, so it took
M7 over every lane, although the lane's view obstructs M1 to M6 only. Trial
sessions on a DEF of the same database gave:

=================================== ============ ============ ============
Lane view in the trial              M5           M6           M7
=================================== ============ ============ ============
As written (M1 to M6 obstructed)    1,203,597    896,711      902,824
Without the M6 obstruction          1,203,597    2,070,055    3,770,434
Without the M5 and M6 obstructions  3,334,439    3,722,359    3,770,434
Master set to CORE                  1,210,002    912,727      3,770,434
=================================== ============ ============ ============

With the master set to CORE, M7 was free but the router lost its access to
the lane pins and ended with congestion in the row of gcells under them
(GRT-0116). The stage now routes the lanes as a copy of their view without
the M6 obstruction, with a region adjustment of 1.0 on M6 over each lane in
its place, and returns them to their own view before the database is
written. The copy has a Liberty view of each corner, since the timer can only
swap between masters that have one.

The global route then took 29 s instead of about 3 minutes, with 21% of the
wire on M7 and the total wire length down from 631 mm to 504 mm.

Repair at global route took about 5 minutes a pass on the router's own
estimate, since each pass rerouted incrementally (run top-grt-2). The stage
now writes that estimate out, reads it back, and repairs with placement
estimates for the nets that it changes, in two rounds each followed by one
incremental route. That left -70.1 ps (run top-grt-3): ``scan_in[12]`` ran
290 um to lane 6 on M2, M3 and M4, along the south margin and up a channel,
and its last net had 55 fF and a slew of 779 ps at the lane pin. The router
chooses layers by congestion alone. With ``-resistance_aware`` and the 10% most
critical nets routed first, from placement estimates, the stage ends at
-7.7 ps (run top-grt-4).

=============================== ============ ============ ============ ============
Figure (trig_top, global route) top-grt-1    top-grt-2    top-grt-3    top-grt-4
=============================== ============ ============ ============ ============
M7 share of the wire            2%           21%          21%          21%
Setup WNS at SS                 -255.4 ps    -80.4 ps     -70.1 ps     -7.7 ps
Setup TNS at SS                 -25.3 ns     n/a          -0.39 ns     -0.10 ns
Hold WNS at FF                  -23.8 ps     -31.7 ps     -2.9 ps      0.0 ps
Standard cells                  18,469       18,469       n/a          20,182
=============================== ============ ============ ============ ============

Run top-grt-2 was stopped in its repair, so its figures are from before it.
The hold buffers that the sample inputs need with direct M7 routes (about
2,700 at the first round) bring the top over its 15,000-cell estimate.
