Lane detailed routing: SRAM orientation
=======================================

With the history pair rotated as first planned (A R270 against the south edge,
B mirrored, NCO log R270), the lane reached global routing with no overflow
and -1.5 ps of setup slack, and detailed routing stopped at pin access:

.. code-block:: none

   [ERROR DRT-0073] No access point for history.log_sram.macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for history.ring\[0\].sram.macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for history.ring\[1\].sram.macro/rd_out[0] (fakeram_256x128).

The same three errors came back with the power grid removed, at three x
offsets of the pair and with the macros mirrored (R90, MYR90), so the grid was
not the cause. The macro's LEF shows it: ``rd_out[0]`` is a 24 x 24 nm M4 shape
at x 0 to 0.024, y 0.048 to 0.072, and the VSS stripe on M4 starts at x 0.048 on
y 0 to 0.096. In R0 the pin is reached along M4 from the left. Rotated, the
M4 pins face a vertical direction, so only a V4 via from M5 can reach them, and
its enclosure cannot clear the stripe.

The SRAMs now stand unrotated. The pair is a facing pair against the west edge
(A MY with its pins east, B R0 with its pins west) with the 12 um channel
between them, and the NCO log stands MY on the south edge east of the pair.
The unrotated M4 stripes are horizontal and the core's vertical M5 straps cross
them, so one macro grid serves every SRAM. The design review keeps this as R15.

=============================== ======================= =======================
Figure (trig_lane)              rotated                 unrotated
=============================== ======================= =======================
Placed SS setup WNS             -0.9 ps                 0.0 ps
Utilization placed / after CTS  52.9% / 55.0%           53.0% / 55.2%
Global route overflow           0                       0
Detailed route                  stops, 3 x DRT-0073     0 violations
SRAM via check (both nets)      not run                 165 to 330 vias a net
=============================== ======================= =======================
