Late change: model, cases and bench for the minimum run length N
=================================================================

The test side of the late change is eco/lane_tests.patch, which make
eco-source applies to the copy in build/eco_source after the RTL patch. It is
written from the Boracite-TRIG interface (sections Limits and records, Lane
violation, Trigger and Lane registers) and the specification's section Late
change, without the RTL. The frozen model, cases and bench are unchanged.

* The model gates each flag where the lane picks its violation: early and
  late on the edge's own run, short and long on the run before the pulse,
  which slot 0 takes from the last edge of the previous word with edges. An
  unknown run (an unmeasured edge's, or the one before it) passes. The record
  keeps the flags as measured. The model self-test gains ten cases of the rule.
* tests/gen_cases.py writes five new cases with the loop off, so each edge's
  phase error and run follow from where it is placed, and stops when a case
  misses the first violation per lane it was built for. The info files gain
  each lane's first violation, which the bench compares with its own trigger.
* Bench run ``gate``: the 0.75 UI bit after five 0 bits at N = 5 and 6, in
  slot 1 and in slot 0; a 12 UI long pulse whose slot-0 register must hold the
  previous word's last run (2) and not its first (4); a 3 UI long pulse after
  a run of 1; 0.25 UI runts at N = 1 on eight phases of the UI grid, one of
  them across a word boundary; the first edge after a lost word, 0.15 UI late
  against 0.094 UI, at N = 0, 1 and 15; early after a run of 3 at N = 3 and 4;
  late after 64 empty words and after runs of 14 and 15 at N = 15; and a write
  of ``CTRL`` and one of ``RUN_CTRL`` into words that all violate.
* Bench run ``gate_overflow``: the overflow word with a late slot 0 at
  position 100 and a run of 2, under four lane masks: late at 100 for N = 0
  and 2, overflow at 1023 for N = 3 and 4, nothing with overflow disabled,
  the overflow losing the merge to another lane's late edge at 476, and a
  gated slot 0 passing the word's violation to slot 2 at 941.

Every capture also finds the trigger edge in the history by its position, as
a host does. In the last one the trigger word's entry shows one enabled flag
ahead of that edge.

Runs
----

Run ecobench-frozen is the patched bench built with the sign-off bench
check's Verilator flags on the frozen RTL. The ten existing runs pass there,
as N is 0 in all of them, and the two new runs fail, as they should:

.. code-block:: none

   ERROR [gate] ... trigger lanes ff kind 3 time 200813, expected lanes 55 kind 3 time 200813
   ERROR [gate] ... RUN_CTRL lowers N from 15 to 1: trigger at cycle index 117, before the write
   ERROR [gate_overflow] ... trigger lanes 03 kind 2 time 192612, expected lanes 01 kind 5 time 193535
   ERROR [gate_overflow] ... trigger lanes c0 kind 2 time 192685, expected lanes c0 kind 2 time 193453

On the patched RTL the write check reads:

.. code-block:: none

   [gate] CTRL enables late: write accepted at cycle index 130, first reported word 125 (5 before the write)
   [gate] RUN_CTRL lowers N from 15 to 1: write accepted at cycle index 131, first reported word 126 (5 before the write)

The frozen RTL gives the same five cycles for the ``CTRL`` write, which is
the word that the interface's section Lane registers names.

The sign-off runs took the temporary configurations trig_lane_eco and
trig_top_eco, copies of the closed levels' configurations that include the
ECO levels' limits and name designs/trig_lane_eco.json and
designs/trig_top_eco.json, with ``--only lock,design,bench,coverage,mutants
-j 3``. Runs ecobench-lane1 and ecobench-top1 read the RTL before the readout
FIFO's hold_valid change (65af57d), and ecobench-lane2 and ecobench-top2 read
it after, with the same figures apart from coverage's counts.

=========================== ===== ============= ============== ============= =============
Figure                      Bar   Lane, closed  Lane, ECO      Top, closed   Top, ECO
                                  so_lane_full3 ecobench-lane2 so_mut_rep    ecobench-top2
=========================== ===== ============= ============== ============= =============
Bench runs passing          all   10 of 10      12 of 12       10 of 10      12 of 12
Mutants caught, all         85%   28 of 30      28 of 30       30 of 30      30 of 30
Mutants caught, control     70%   20 of 20      20 of 20       20 of 20      20 of 20
Line coverage               90%   100%          100%           99.4%         99.4%
                                  (413)         (421)          (818 of 823)  (836 of 841)
Branch coverage             90%   99.3%         99.4%          98.4%         98.5%
                                  (150 of 151)  (157 of 158)   (316 of 321)  (328 of 333)
Longest run, wall time      40 s  0.5 s         0.6 s          0.6 s         0.7 s
=========================== ===== ============= ============== ============= =============

With ``-j 3`` the five checks took 1 min 48 s at the lane (ecobench-lane2)
and 10 min 12 s at the top (ecobench-top2), 10 min of it mutants.
``gate`` takes 8,536 cycles and ``gate_overflow`` 3,502, within
the bench's 12,000-cycle watchdog. The lane's two survivors only add
reads of an idle SRAM (the NCO log's chip enable stuck on, the ring's read
during a log unload), as in the closed lane. The branch left uncovered at
both levels is the closed limit tester's 127-word cap on ``words_back``.

Neither default draw put a mutant in the gate. Review draws at the lane
(ecobench-lane-seed2 to seed4) caught 29, 27 and 26 of 30 and 20, 19 and 20
of 20. They drew three mutants in the gate, all caught: the run before the
pulse stuck passing in slot 1 (by ``gate_overflow``), the slot-0 register's
load stuck off (by ``gate``) and a pick kind bit (by ``gate_overflow``).
Their survivors lie in the closed front end (slot packing, interpolator,
threshold, unload) and were not answered here.

Six wrong gates made by hand in a copy of the patched limit tester
(ecobench-variants) fail ``gate``: short and long on the edge's own run, an
unmeasured edge gated, a compare above N instead of at least N, the slot-0
register ignored, and the slot-0 register loaded from slot 0. That last one
passed the first version of ``gate_width``, whose previous words held one
edge each; the long lanes now place two edges in that word. The sixth, a
slot-0 register that is never cleared after a lost or overflow word, passes
both runs. It changes no output: the edge after a forgotten one is unmeasured
and has no short or long flag to gate. The same six rules broken in the model
each fail the model self-test and the generator's check.

Not run or open
---------------

* Gate-level simulation, equivalence and the ECO database's checks of either
  ECO level were not run.
* CI does not run the ECO level yet, as its sign-off configuration is not
  committed. make eco-source and the lane ECO level's five function checks
  with that configuration took 108 s with ``-j 3`` (ecobench-ci).
* The bench's gate and the model's are two readings of the same text. They
  agree on every capture, but a rule misread in both would pass.
* The bench cannot gate a measured slot-0 short or long flag when the edge
  before it lies before the capture. It then fails the run instead of passing
  it. No present capture has such an edge.
* The runts cover eight phases at 1/8 UI steps in the bench and sixteen in
  the model self-test. The write check covers one write of each register in
  one direction.
* All cases run the loop off at 4.25 Gb/s with four slots. No case runs the
  gate with three slots.
