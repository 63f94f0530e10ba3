Top second pass: read select copies, power grid and ECO stage
=============================================================

The whole sign-off run of the first routed top (so_top_routed3) failed setup
by 72.5 ps at SS, hold by 26.1 ps at FF and static IR drop at 3.50% against
2.0%. This pass changed the RTL, the top's power grid and its repair margin,
added an ECO stage, and ran the top again from synthesis to its finish stage.

Read select
-----------

The worst path ran from one bit of the readout FIFO's one-hot read select
through three buffer levels into the 135 sixteen-way selects:

.. code-block:: none

   read_select[1]/QN          5   10.35 fF   112.21   742.87
   place3768/Y (BUFx8)       31   45.93 fF    80.05   822.92
   load_slew5524/Y (BUFx16f) 22   34.64 fF    56.66   879.58
   wire5523/Y (BUFx16f)      46   58.96 fF   129.56  1009.14
   ... OA22, OA211, OA211, AND4, INVx1 into head_data[52]/D   1477.92
   slack (VIOLATED)                                             -72.47

The capturing register's clock, behind the FIFO's output clock gate, also
arrived 114 ps before the launching one. The RTL now keeps four copies of the
read select (``(* keep *)``, 64 flops), each driving a quarter of the word.
Function is unchanged: the bench, coverage (99.4% of lines, 98.4% of
branches) and mutants (30 of 30, 20 of 20) pass on it (run so_mut_rep).

Power grid
----------

Sign-off's IR run with the lanes' power set to zero read 0.34% (a trial on the
sign-off run's own script and database), so the drop was the lanes' current.
Sign-off's solver gives a hardened lane its current on the lane's M6 straps at
the lane's middle; from there it runs along M6 to the nearest M7 strap and up
through M8 and M9 to the bumps. Trial grids on the top's floorplan, with the
lanes' current alone:

=================================== ==================
Grid (trial)                        Static drop, VDD
=================================== ==================
As built (M7 10.88 um; M8, M9 1.6)  3.49%
M8 and M9 2.0 um on 6 um            2.17% (ir-grid-A)
and M7 straps at 5.44 um            1.43% (ir-grid-B)
=================================== ==================

pdngen's widest M8 strap is 2.0 um (PDN-0107 at 3.2 um). The grid of
ir-grid-B is now the top's; the M7 straps take about a fifth of the M7 tracks
over a lane. On the routed database of this pass, the lanes' current alone
read 1.43% (run ir-routed-lanes). Sign-off's own ir check has not been run on
the new grid.

Flow
----

The setup margin of every repair at the top is 20 ps, since the routed wires
read up to 65 ps slower than the global route's estimate in the first pass.

============================ ============ ============ ============ ============ ============
Figure (trig_top)            top-place-3  top-cts-5    top-grt-5    top-route-2  top-finish-4
============================ ============ ============ ============ ============ ============
Setup WNS at SS              0.0 ps       0.0 ps       +7.5 ps                   -14.4 ps
Setup TNS at SS              0            0            0                         -0.14 ns
Hold WNS at FF               -37.8 ps     -0.2 ps      -15.0 ps                  -17.0 ps
Router violations                                                   0            0
Standard cells               14,504       18,717       20,780       20,780       20,780
============================ ============ ============ ============ ============ ============

Placement times hold with an ideal clock. The detailed route took 65 minutes
on 8 threads (12,048 violations after the first pass, then 2,501, 1,685, ...,
3, 0), with 111.8 of 542.2 mm of wire on M7. On the extracted wires, setup at
SS now misses by 14.4 ps from the readout unit's ``word_valid`` into the FIFO
entries, and hold at FF by 17.0 ps on sample inputs into the spine's sample
registers; the read select is no longer among the worst paths.

ECO stage
---------

flow/trig_top/timing_eco.tcl (``make eco LEVEL=trig_top``) repairs on the
extracted wires of 8_final with nothing estimated and no global route in the
session, since the earlier trials stopped with EST-0104 and RSZ-0074. Only new
and resized cells are legalised. A global route with the lanes' routing view
gives the guides, the wires of the touched nets are removed, and the detailed
router draws those nets and keeps every other wire.

Its first run was a trial on the first pass's database (run top-eco-trial,
outside the build): repair_design and repair_timing added or resized 455
cells, and timing with the new nets still unrouted read +31.9 ps of setup and
0.0 ps of hold. The 896 touched nets routed with no violations (3,214 after
the first pass, then 560, 431, 52 and 0). On the extracted wires setup read -40.1 ps and hold
-13.8 ps, against -72.5 ps and -26.1 ps before: the 30 ps margin did not make
up for the new nets, which repair times without wires (EST-0027, wire load
models). One round closes neither.

On the second pass the stage ran in the build (run top-eco-1): repair added or
resized 789 cells and reached -0.1 ps of setup and 0.0 ps of hold with the new
nets unrouted; the 1,564 touched nets routed with no violations (3,577 after
the first pass, then 417, 369, 9 and 0), and the GDS was written.

=============================== ============== ==============
Figure (trig_top, extracted)    top-finish-4   top-eco-1
=============================== ============== ==============
Setup WNS / TNS at SS           -14.4 / -141.2 -2.4 / -5.9 ps
Hold WNS / TNS at FF            -17.0 / -2627  -6.6 / -13.3 ps
Standard cells                  20,780         21,536
=============================== ============== ==============

These are the flow's own extraction and timing. The worst setup path starts
at the readout skid register's ``hold_valid``, the worst hold path at a lane
return-data register. A second round of the stage on 9_eco, or a hold margin,
is the next step.

Sign-off's slack, electrical, clocks and ir checks on 9_eco (run
so_top_eco1, the other checks not run) read -2.4 ps of setup at SS on
``rdo_data[127]`` from ``hold_valid``, -1.8 ps of hold at FF on 61 of 10,807
endpoints (sample inputs, 31 ps in all), 9 pins over the 320 ps slew limit
at SS (worst 350 ps), and passed clocks (clock-pin slew 45.5 ps at TT, port
skew 32 ps at SS) and static IR drop (1.42% on VDD, 1.41% on VSS, at the
lanes).
