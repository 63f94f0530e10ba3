Layout of the mended RTL (r13)
==============================

Two faults of the RTL were mended at 9bce47a, so every level is laid out
again. The lane's violation position was the edge's 11-bit position plus an
11-bit ``DESKEW``, summed into 11 bits, so a deskewed edge past 1023 or an
overflow word with a positive ``DESKEW`` wrapped to a negative position, won
the merge and gave a time stamp 2,048 units off. The position is now 12 bits
signed from the limit tester through the lane's ``vio_pos`` pins to the merge.
The command decoder's ``cmd_ready``, the readout buffer's valid state and the
merge's ``trg_valid`` were registers that the top's reset cleared one edge
after it rose, so each could complete a transfer in the first cycle of reset.
They now clear on ``reset_next``, the reset of the next cycle. The figures of
each run are in runs/runs.csv.

Tests
-----

The bench's scoreboard keeps positions in 12 bits without wrapping. The kinds
run begins with the case of the fault: lane 0 with ``DESKEW`` +200 and a late
edge at p = 863, lane 1 with a late edge at p = 95 in the same word, then lane
0 reporting overflow words with ``DESKEW`` +1. Every test asserts that no
transfer completes at ``cmd_*`` or ``rdo_*`` and that ``trg_valid`` stays low
in a cycle in which the top is in reset, and the reset run drives a held
WRITE header, streaming READ replies and a FORCE's trigger across resets at
several phases.

.. code-block:: none

   run            RTL       bench runs           result
   bench-r13-new  9bce47a   10 of 10 pass        kind 2 at 143,455, lanes 0x03; then kind 2 at 1024 x 529 + 95
   bench-r13-old  535e043   kinds, reset,        kind 2 at 142,375 (1024 x 140 - 985); kind 5 at 1024 x 528;
                            latency, link fail   6 command, 8 readout and 1 trigger transfers in reset

A command transfer now completes in the first five cycles after ``rst_n``
falls and in none after them (six before). The late change's tree carries the
same tests (its lane_tests.patch was generated again), and its bench passes
all 12 runs. The lane's mutants draw the same two survivors as before (14 and
24, so-lane-mut), and the mutated netlist in tests/fixtures was taken again
from that run, since its ``vio_pos`` is 12 bits wide. check-mutants proves
both equivalent at every lane port (mut-equiv-2).

The run
-------

r13 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone at f17d5ce, with an
empty build folder, from 23:09 UTC. The lane's stages up to its GDS had been
built in the same folder by ``make eco gds LEVEL=trig_lane`` at 9bce47a, whose
lane inputs are the same, so the lane-build step found them current. The
top's ECO script was taken from c9b6f31 (the buffers for the slow loads
below) before the ECO began.

.. code-block:: none

   step                 began    took
   lane build           21:14    see below (make eco gds at 9bce47a)
   lane mutant proofs   23:09    1,166 s
   lane views           23:09    102 s
   lane sign-off        23:11    1,356 s   SIGNOFF PASS, +10.3 / +4.9 ps, 30.7 mW
   lane checks          23:34    100 s
   lane ECO build       23:35    6,215 s   245 new or resized cells, +9.8 / +4.5 ps
   lane ECO views       01:19    142 s
   lane ECO sign-off    01:21    1,759 s   SIGNOFF PASS, +9.8 / +4.5 ps, 30.7 mW
   top build            23:11    still in its detailed route when the run was stopped (02:42 UTC)

The lane's stages, on 8 threads beside other runs: synthesis 43 s, place
203 s with 27,744 cells, route 3,125 s (9,218, 1,340, 920, 27 and 0
violations), finish 3,050 s (104 hold cells, then 9,281 to 0 violations in
seven passes), 31,123 standard cells. The lane's route took more than twice
lane8-1's 1,349 s. It shared the machine with the bench and mutant runs, and
lane8-1's machine is not this one, so the two times do not compare a change
of the flow. The lane and late-change lane hand-offs, run by hand once the
lane ECO level was signed off, pass check-handoff (r13-handoffs).

The top's stages: the place stage placed 16,228 cells (2,680 and 1,165 slew
buffers), so the whole design places 238,180 cells (8 x 27,744 + 16,228)
against the plan's 239,000. The global route ended without overflow, setup
met at SS and hold at -1.9 ps at FF on the stage's estimate, with 23,834
standard cells.

The top's detailed route, on 10 threads, went 13,123 violations in its first
pass (48 min), 3,352 in its second (65 min) and 2,418 in its third (36 min),
and 169 in its fourth (29 min). Its fifth pass had just begun when the run
was stopped at 02:42 UTC. r11's route had gone 12,425, 2,764 and 1,878 and was clean in its
eighth pass after 65 min in all (r11-route). The lane ECO build ran beside
it at a lower priority on 4 threads, and the lane's stages had also run
slower on this machine than in lane8-1. The run was stopped there, so the
top's finish stage, its ECO, the top ECO level, the top levels' sign-off,
flat timing, the top's own checks and the top hand-offs did not run on the
mended RTL. runs/signoff.csv is unchanged: r13 wrote its lane figures in its
clone only.

runs/trig_lane_routed_r13.png is r13's lane (``make picture-of`` on its
9_eco.gds).

Edges into the lanes
--------------------

The lane pin check (runs/lane-pin-slew.rst) on r13's global route, with its
own estimate, finds one of the 1,408 lane inputs over the views' 80 ps,
u_lane6/smp_data[20] at 80.7 ps, and 41 above the 64 ps that the repair aims
at (pin-slew-r13-grt). The stage repairs slew before its hold repair, and its
second round then moves 250 hold buffers to their drivers' side of a lane, so
their delay cells drive lane pins over the long wire. On the stage's own
estimate the worst lane input reads 71.9 ps, and a repair_design on that
result added 24 buffers on 21 nets and left it at 63.7 ps (grt-slew-r13).
The stage now repairs slew again after each round's hold repair (c9851a4).
r13's top was built before that change.

Slew on extracted wires
-----------------------

On extracted wires repair_design finds slew violations but rebuffers by its
own wire estimate, which shows none, so it leaves them as they are: r12's
scan-enable pins in the readout FIFO (r12-slew) and lane pins whose wires were
scaled over the limit (pin-slew-spef). The top's ECO now puts a BUFx8 at the
centroid of each net's loads that are still over their limit after
repair_design, clock pins aside (c9b6f31). On pin-slew-place's placed top with a
60 ps limit set for the trial, it inserted and legalised 7,850 such buffers,
the largest move 19.1 um. It has not yet run on a routed top.

Open
----

* The top of the mended RTL: its finish, its ECO with the buffers for slow
  loads, the top ECO level, sign-off at both top levels, flat timing, the
  top's own checks (the lane pin check on the extracted top among them) and
  the top hand-offs. ``make signoff`` at the commit after this record builds
  the top again from its global route, since c9851a4 changed that stage.
* The clock pin over 60 ps at TT after r12's ECO has no fix yet.
* The lane levels were signed off at f17d5ce. Later commits change no lane
  input, so a run at a later commit finds them current.
* tests/cases/port_sides_trig_lane_ss.txt and port_sides_trig_top_ss.txt,
  the budget check's recorded port sides, come from a layout with 11-bit
  ``vio_pos`` and lack ``vio_pos[11]``. The budget check's cases still pass
  on them, and they were not written again.
