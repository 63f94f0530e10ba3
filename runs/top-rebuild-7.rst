Top rebuild, seventh attempt: the sample registers' aim and port skew
=====================================================================

runs/top-rebuild-6.rst left the rebuilt top failing sign-off's port skew at SS
at both top levels (58.2 ps against 47.05 ps, t33-signoff), on the tree that
aims the sample registers 25 ps early. This record finds where the port
registers land, sets the aim from measured figures, rebuilds the top from its
tree stage with ``SIGNOFF_RECORD=1 make signoff``, and mends an ECO route that
could not close. The figures of each run are in runs/runs.csv.

Where the port registers landed (t33)
-------------------------------------

Sign-off holds every register on a port path within 5% of the period
(47.05 ps) of the mean clock arrival over all registers, at every corner. In
t33-signoff that mean was 586.2 ps at SS. Read from its session's sink
arrivals:

.. code-block:: none

   SS                          mean      earliest   latest
   sample registers (1,024)    554.8     528.1      582.6
   other top registers         595.0     531.1      613.2
   channel means, sample       533.2 (channel 7) to 573.4 (channel 0)

The three other registers under 560 ps are the sample valid registers, which
belong to the same group. So the failure was the sample group alone: 40.2 ps
before the other registers on average, and its earliest channels (5 to 7)
another 11 to 22 ps before that. At the tree stage the group had stood 21.3 ps
before the others at SS (the 25 ps aim) and 2.0 ps at FF.

Register clock arrivals on the global route stage's estimate (6_grt.odb with
the stage's estimate SPEFs; a script in the scratch tree) show how much of
this wire adds after the tree stage:

.. code-block:: none

                         tree stage   estimate   routed (sign-off)
   t33, aim 25 ps early
     sample before others   21.3       36.9         40.2
     earliest before mean    -         41.5         58.2
   t34, aim 0
     sample before others    3.9       19.7          -
     earliest before mean    -         29.9          -

Wire takes about 16 ps off the sample leaves against the others between the
tree stage's placement estimate and the global route stage's, and about 3 ps
more by routing, while the channels' routed means spread further than
estimated (channel 7 lost 11.5 ps against the mean in t33). With no aim, t33's
loss from the estimate to sign-off (16.7 ps) would put the earliest register
about 46.6 ps before the routed mean, at the limit, so t34 was stopped as its
route began.

The aim (cff947d)
-----------------

early_input_offset is now -15 ps: the sample leaves aim 15 ps after the other
registers' target at SS, against the 16 to 19 ps that wire later takes off
them. The tree stage's own message gives the aim with its sign.

With that aim (t35: ``SIGNOFF_RECORD=1 make signoff`` at cff947d in t34's
folder, redone from the tree stage) the tree stage put the sample registers
13.2 ps after the others at SS and 19.4 ps after at FF. The global route stage
(hold at FF -0.5 ps, no overflow) then read, on its estimate:

.. code-block:: none

                         SS                        FF
   mean of all           588.3                     354.7
   sample before others    2.6                      -3.7 (after)
   earliest before mean   15.2 (limit 47.05)         4.0
   channel means         581.2 to 595.4            344.9 to 361.1

The aim costs hold buffers on the sample inputs, whose capturing registers
now land later: 3,569 of the stage's 5,587 (1,906 of 4,130 in t33-grt), and
22,796 standard cells against 21,176.

t35 routed
----------

The detailed route reached no violations in its 9th pass (12,855, 2,627,
2,004, 92, 18, 10, 5, 5, 0) in 91.6 min on 10 threads, with a peak of
30.0 GB. The finish stage:

.. code-block:: none

   ss  setup WNS  -49.3 ps  TNS  -49.3 ps   hold WNS  -0.5 ps
   ff  setup WNS    0.0 ps                  hold WNS  -7.7 ps  TNS -43.7 ps

Setup missed at one endpoint, the enable of the read-out FIFO's hold gate,
from reset$_DFF_P_, a scan flop (which the resizer may not touch) that
switched in 268 ps into nine loads; the ECO's sizing mended it (+30.8 ps).
Hold at FF before any change was -7.7 ps, 2.7 ps short of the -5 ps target
(t33: -11.3 ps).

The top's ECO on t35, and the nets that cross a lane
----------------------------------------------------

Round 1 changed 380 cells, 158 of them slew buffers in 153 nets, and routed
723 nets again: 5,418, 356, 245, 14 and 3 violations, then 2 from the 7th pass
to the 12th. Both M6 shorts were on net9088, against lane 2's obstruction and
against VSS, along 40 um at y = 50.7 um. The first fresh resume routed that
net alone again and ended on the same two shorts; the second, which began
again on that one net, was stopped in its passes.

net9088 was made by the slew repair. Before it, hold9089, a sample input's
hold buffer under lane 2 at (319.0, 1.1) um, drove lane_smp_data[488] in the
spine at (319.8, 116.9) um over the lane on M7, at 286.6 ps at SS: under the
320 ps limit and inside the repair's 20% margin (t35-slew). The repair's
buffer, wire13210, could not sit on the net's route over the lane; legalized,
it went into the channel beside it at (361.5, 50.8) um, 42 um aside, and the new net from
under the lane to the channel has no way among the kept wires but across the
lane's M6. Nine nets that cross a lane stood inside the margin on t35's
finished top, and none over the limit.

The ECO now holds the nets that cross a lane (a pin on each side of it, within
its span) through the repair with the margin, then repairs every net to the
limit itself, so that a real violation on one of them is still mended
(4f6a4b4). On t35's finished top that holds 1,105 nets, and the repair adds
143 buffers in 143 nets instead of 158 in 153, none on net9088, and none at
the limit after it (crossing-t35).

The full sign-off at 4f6a4b4 (t36)
----------------------------------

``SIGNOFF_RECORD=1 make signoff`` at 4f6a4b4 in the same folder (23:34 UTC)
took every stage up to the top's finish as built, and redid the top's ECO and
everything after it. The lane's runs beside it:

.. code-block:: none

   lane-build           passed     3 s  (taken as built)
   lane-signoff         passed   730 s
   lane-checks          passed    78 s
   lane-mutant-proofs   passed   821 s
   lane-eco-signoff     passed   748 s
   top-build            passed  3212 s  (the ECO stage)

The ECO's first round held 1,105 nets that cross a lane through the margin's
repair, changed 365 cells and routed 698 nets again, clean in its 7th pass
(5,177, 333, 213, 8, 2, 2, 0) with no DRT-1231 and no resume: setup at SS
+18.3 ps, hold at FF -4.5 ps. The second round changed 25 cells and routed 55
nets in four passes (647, 33, 29, 0): setup at SS +30.0 ps, hold at FF
+4.5 ps. Timed alone, hold at FF read +4.5 ps, so the Vt swaps had nothing to
do, and setup at SS +11.5 ps. The ECO changed 390 cells (target 200), and the
top came to 23,172 standard cells. Hold buffers by class after it:

.. code-block:: none

                     t35 global route   t36 after the ECO
   sample inputs          3,569              3,569
   other inputs             105                105
   spine to lane              0                  0
   lane to spine            497                527
   spine internal         1,044              1,048
   scan                     372                561
   all                    5,587              5,810

Flat timing at SS in the functional mode failed
-----------------------------------------------

The project's flat timing (``make check-flat``, both levels' netlists and
extracted wires in one session) read setup at SS in mode func -12.2 ps (TNS
-18.4 ps), on two scan inputs into the lanes' first scan flops:

.. code-block:: none

   endpoint                                         t33 flat   t36 flat
   u_lane0/front.threshold.word_data[31]/SI          +39.5      -12.2
   u_lane7/front.threshold.word_data[31]/SI          +34.7       -6.2
   u_lane0/cfg_rdata[4]/SI                           +18.6       +0.9

Every other flat check passed: hold at SS +12.9 ps and at FF +4.5 ps, shift
setup +4,125.8 ps. Sign-off's own reading of the same ports, with the lane as
its Liberty model, at the lane pins (setup at SS, func):

.. code-block:: none

   lane pin               from           t33       t36
   u_lane0/scan_in[1]     scan_in[1]     +88.8     +45.2
   u_lane0/scan_in[0]     scan_in[0]     +33.6     +14.5
   u_lane7/scan_in[1]     scan_in[15]    +50.7     +11.5

Two things add up:

* the top's side of these paths lost 19 to 44 ps from t33 to t36. 6.5 ps of
  it is the port budgets' reference: the top's mean register arrival at SS
  moved from 586.2 ps to 592.7 ps with the sample registers' later aim, and
  the input budgets count from it, while the lanes' registers stayed where
  they were (mean over all registers 565.7 and 566.2 ps). The rest is the
  path itself: on scan_in[1] the last top buffer, place4860, drives 34.0 fF
  into the lane pin (t33's path was not read in that detail);
* the lane's Liberty model reads the path from scan_in[1] into lane 0 about
  50 ps better than the flat session does, in both runs (t33: +88.8 against
  +39.5 ps; t36: +45.2 against -12.2 ps). In the flat path the lane's first
  hold buffer, hold3564, reads 134.1 ps with the wire into it from the top's
  driver. The lane's SS model gives scan_in[1] 0.66 fF of pin capacitance
  and a scalar setup (-160.3 ps), and the lane's own wire behind that pin is
  0.15 fF in its SPEF, so the 34.0 fF that place4860 drives is the top's
  wire, which both readings share. Read with the lane's model (SS alone, on
  the top's own extraction, run slew-pin-t36), that wire takes 64.4 ps and
  leaves 194.6 ps of slew at u_lane0/scan_in[1], while the model's setup
  there is one number whatever the slew. The flat session times the lane's
  first buffer on that slew. That this is where the 50 ps lies is inferred
  from these two readings, not measured buffer by buffer.

The top's ECO repairs what sign-off reads, so it saw these paths at +11.5 ps
and more and left them. Neither cause has a fix on main yet.

Sign-off at the four levels (t36-signoff)
-----------------------------------------

.. code-block:: none

   level            verdict        setup SS   hold FF   port skew   groups passed
   trig_lane        SIGNOFF PASS   +11.4 ps   +4.7 ps    16.3 ps     28
   trig_lane_eco    SIGNOFF PASS   +11.4 ps   +2.6 ps    16.8 ps     29
   trig_top         SIGNOFF PASS   +11.5 ps   +4.5 ps    24.1 ps     29
   trig_top_eco     SIGNOFF PASS   +11.5 ps   +4.5 ps    24.1 ps     30

The top's port skew, 58.2 ps in t33-signoff, is 24.1 ps against 47.05 ps at
SS. The top runs took 3,168 s and 3,162 s side by side. The steps that failed
in the same make signoff are top-checks (check-top-clock, as the open
``top_clock_skew`` item says: top flops 33.5 ps and lane flops 30.2 ps at FF,
bound 15 ps; t33 read 50.9 ps and 32.6 ps), flat-timing and eco-flat-timing
(above). The hand-offs of all four levels passed their check; the top
levels' flat timing files in them record the same failure.
runs/t36-signoff.txt holds the run's log, the four summaries and the flat
timing tables. The run's runs/signoff.csv stays in the scratch clone, since the
README's table cites the released figures.

The release runs (``--release``) at the four levels, each in an out folder
of its own on this run's databases, gave SIGNOFF PASS: the lane levels beside
the top's ECO (rel-t36-lane, rel-t36-lane-eco), the top levels after the
record runs, side by side in 2,822 s and 2,880 s (rel-t36-top,
rel-t36-top-eco).

runs/trig_top_rebuilt_t36.png is the rebuilt top after its ECO (``make
picture-of`` on the trig_top level's 9_eco.gds).

State and next
--------------

On main: the sample registers' aim (cff947d) and the ECO's hold on nets that
cross a lane (4f6a4b4). The folder of t34, t35 and t36 holds every level built
to the stamps of 4f6a4b4. Next:

* flat timing at SS in mode func: the scan inputs into the lanes' first scan
  flops (-12.2 ps). The lane's model is about 50 ps optimistic there against
  the flat session, in t33 and t36 alike, and its setup does not depend on the
  194.6 ps slew that the top's wire leaves at the pin; the top's side of the
  path lost 19 to 44 ps in this build. Neither the ECO nor sign-off reads the
  flat figure;
* the scan hops' hold before the ECO (-7.7 ps at FF against -5 ps);
* the ECO's size (390 cells against 200);
* a run from an empty folder at one commit, then the release.
