Top detailed route and finish
=============================

The top's first detailed route started from global route run top-grt-4
(-7.7 ps at SS, no overflow) and ended with no violations after 83 minutes
on 8 threads (run top-route-1):

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 11510.    first pass, 20 min
   [INFO DRT-0199]   Number of violations = 2691.
   [INFO DRT-0199]   Number of violations = 1619.
   [INFO DRT-0199]   Number of violations = 61.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 508555 um, M7 107686 um

Most of the first pass's violations were on M2 to M4 in the spine and the
centre channel.

On the extracted wires, hold at FF read -26.1 ps, and the finish stage's hold
repair added 352 buffers. Rerouting only the nets of those buffers met
436,039 violations a third of the way through the router's first pass (run
top-finish-1). The stage had extracted before the repair, and extraction
drops the router's patches, so every wire in the spine was short of its
minimum area. That run was stopped. The top's finish stage now skips hold
repair, which is left to an ECO stage, and extracts only after writing
(run top-finish-3).

Two faults of the flow showed in sign-off runs on that database and were
fixed before the whole run:

* Five nets of the clock tree's delay stages had the names of buffers,
  because insert_buffer numbers both from one counter. The Verilog netlist
  cannot hold both, and the netlist checks stopped (run so_top_routed1).
  The finish stage renames such nets.
* The stream passed the lane's LEF by a relative path, which the DEF reader
  takes from the DEF's folder. It made a dummy macro, and the four mirrored
  lanes stood 86.94 um too low in the GDS (lvs gds/cells, run
  so_top_routed2). The same run read 14,748 M2 minimum-area errors from the
  dropped patches.

=============================== ======================== ========================
Figure (trig_top, extracted)    SS                       FF
=============================== ======================== ========================
Setup WNS / TNS                 -72.5 ps / -9.92 ns      met
Hold WNS / TNS                  -17.5 ps / -0.05 ns      -26.1 ps / -1.22 ns
Standard cells                  20,182
=============================== ======================== ========================

The setup misses start at the one-hot read select of the readout FIFO, whose
routed wires into the 135 sixteen-way selects are slower than the global
route's estimate, and at the skid register's select of the output mux. The
hold misses are scan paths between the sample registers and spine-to-lane
paths. Neither was repaired on the routed database in this pass. Two trial
scripts of such a repair did not run: repair_timing stopped with EST-0104
after an estimate was read over the extracted parasitics, with RSZ-0074 when
the incremental global route was open, and the global router crashed in
detailed placement when its callbacks were set up by an earlier region
adjustment. A third trial, outside the flow and not yet a stage, repaired on
the extracted parasitics with no global route in the session: 420 new or
changed cells (365 hold buffers), and setup +3.2 ps and hold 0.0 ps with the
new nets unestimated. A global route with the lanes' copied view and a
detailed route of the 855 nets on those cells then went from 2,949 router
violations after the first pass to none after about 55 minutes, with the
other wires kept. On its extracted wires the trial read -40.8 ps of setup at
SS and -13.8 ps of hold at FF, against -72.5 ps and -26.1 ps before, so one
round does not close the top. Sign-off was not run on it.

The whole sign-off run on that database (run so_top_routed3) passed 24
checks, DRC (1,787 s) and LVS among them, and failed slack, electrical,
clocks and ir with the figures above and in signoff/pending. It also failed
levels, since the lane's passing run was made before the readout skid
register changed rtl/top, and record, since runs/signoff.csv has no row for
the top.
The lane's whole run was then repeated on the current RTL and passed again
(run so_lane_full4), and the top's levels check passed in a run of its own
(so_top_levels).
