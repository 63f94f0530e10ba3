Lane trial placement: adder mapping
===================================

The first trial of trig_lane through placement missed setup by 226 ps at SS.
The worst paths ran through long chains of ``MAJx2`` cells:

.. code-block:: none

   loop_filter.integral_shift -> integral_below[31]   (shifter, then a ripple chain)
   nco.integrator[1] -> nco.integrator[31]            (32-bit ripple add)
   detector[*].edge_carry                             (product carry chain)

Yosys had mapped every adder as a ripple-carry chain, because the Kogge-Stone
adder map was passed to a later, coarse synthesis call that no longer saw any
``$add``. The fix puts ``-booth -extra-map +/choices/kogge-stone.v -noabc`` into
the one ``synth`` call of flow/scripts/synth.tcl, ahead of ABC's delay mapping.

============================== ================ ================
Figure (trig_lane, SS, placed)  ripple adders    Kogge-Stone map
============================== ================ ================
Setup WNS                      -226 ps          0 ps (+1.6 worst)
Setup TNS                      -9.6 ns          0
Synthesized cells              25,534           26,791
Cell area with SRAMs           6,897 um2        7,044 um2
============================== ================ ================

The placed hold figure (-8.7 ps at FF) was taken with an ideal clock and is
repaired after the clock tree. Both runs used 4 threads on the RTL of that
hour; the RTL has changed in small ways since, see runs/runs.csv.
