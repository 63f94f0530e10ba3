Testbench, coverage and mutants on the RTL
==========================================

The self-checking testbench has ten runs and drives the top with all eight
lanes in place. Every run passes on the RTL in the sign-off command's bench
check; the workload prints ``FIGURE samples_per_cycle 128``.

The first mutation check caught 24 of 30 mutants over all modules (85% needed)
and 18 of 20 in control logic. Most survivors sat in lanes that no run
unloaded (the workload unloaded lanes 0 to 3 only), the rest in compares whose
limits no recorded error straddled and in the integral's lower clamp, which no
lane reached:

.. code-block:: none

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   survivor 7 (all): rtl/lane/trig_limit_tester.sv:78: ... late_limit ... stuck at 1
   survivor 9 (all): rtl/lane/trig_loop_filter.sv:65: range_limit[11] inverted in '-range_limit'
   survivor 24 (all): rtl/lane/trig_sram_256x64.sv:12: u_lane7.history.armed stuck at 1 at pin we_in

The tests, not the design, were changed. Every run that uses all eight lanes
now unloads both memories of every lane, the hysteresis run unloads twice, the
workload's lanes get limits that the recorded errors and widths straddle and
two small frequency ranges, and the overflow case runs every lane's loop into
both clamp bounds with sample pairs of every size. A second draw (seed 2) then
left four survivors (lane 0's lower clamp, an interpolator remainder bit, an
event-count bit, bit 13 of the post-trigger countdown), each answered the same
way, the last by a capture with POST_COUNT 8201. A directed case arms twelve
times into lanes that violate in every word.

================================ ============ ===========================
Figure                           first draw   after the test changes
================================ ============ ===========================
Mutants caught, all modules      24 of 30     30 of 30 (seed 2: 30 of 30)
Mutants caught, control logic    18 of 20     20 of 20 (seed 2: 20 of 20)
Line coverage                    not run      99.4%
Branch coverage                  not run      98.4%
Bench cycles, all runs           33,732       64,446
================================ ============ ===========================

The lane's own sign-off run draws its mutants inside trig_lane and first
caught 25 of 30 (run so_lane_full2). Words packing five and six events and
carried edges into lane 0, and a pass with one NCO frequency per lane (one at
0x3FFFE000 with the loop off, so that a product error reaches the recorded
error field in every 128 words), raised it to 28 of 30 and 20 of 20 (run
so_lane_mut2). The two left only add reads of an idle SRAM (the NCO log's
enable stuck on, the ring's read enable stuck on during headers and log
unloads), which no output uses.

The four-state Icarus reset run found ``rdo_last`` and ``rdo_tag`` unknown
from the first cycle of ``cmd_ready`` until the first reply, because the
readout buffer's output register had no reset. Those bits now reset, and the
run passes (make check-xprop).

The gate-level runs of the sign-off command passed in the lane's whole run,
on its synthesized and routed netlists from three random starts and from all
ones (run so_lane_full).
