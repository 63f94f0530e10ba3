Lane clock slew: ECO on the routed database
===========================================

The lane's first whole sign-off run (so_lane_full) passed 25 checks and failed
clocks, mutants (the lane's bench then had only the workload run) and record:

.. code-block:: none

   fail slew/func/TT: 82.709 ps (at most 60), history.read_last$_DFF_P_/CLK; 9 of 4473 pins over
   fail slew/shift/TT: 82.709 ps (at most 60), history.read_last$_DFF_P_/CLK; 9 of 4473 pins over

All nine pins sit on one register leaf driven by a BUFx8. The tree stage takes
the SRAMs' clock pins off the net before the tree is built and hangs each on
the nearest ungated leaf afterwards; both history SRAMs (25 fF each) chose the
same leaf, 13 um away, so 50 of its 60 fF came from macros that the leaf was
not sized for. A larger leaf buffer alone reached 61 to 66 ps.

Each SRAM now gets its own copy of the leaf's buffer at its clock pin, fed from
the leaf buffer's input net, so the SRAM keeps its depth in the tree. The tree
stage does this for a full rebuild (TT slew 23.8 ps after the tree in a scratch
rebuild), and flow/scripts/eco.tcl does it on the routed database: 2 buffers
added, only they moved (3.6 um at most), an incremental reroute that started at
145 violations and ended at 0, and 31,071 of 31,179 nets unchanged.

======================================= ================ ==================
Figure (trig_lane)                      8_final          9_eco
======================================= ================ ==================
Worst flop clock-pin slew, TT           82.7 ps, 9 over  47.0 ps
Setup slack, SS                         +2.9 ps          +2.3 ps
Hold slack, FF                          +4.1 ps          +4.8 ps
Router violations                       0                0
Whole sign-off run                      25 passed        26 passed (mutants open)
======================================= ================ ==================

The ECO moves the clock of the unload's output and pull registers, so the
lane's views were written again from 9_eco.
