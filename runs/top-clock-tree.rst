Top clock tree: lanes clocked early by their own latency
========================================================

The plan clocks each lane's ``clk`` pin early by the lane's own insertion delay,
so that the mean arrival at the lane's flops meets the mean at the spine's
flops within 10 ps, and keeps any two flops of one level within 40 ps.

TritonCTS alone over the 731 x 26 um spine left the top's flops spread by 80
to 110 ps at SS and hung the lane pins on register leaves. Pre-splitting the
sinks into four column nets made it balance the columns against each other
with delay buffers (mean 814 ps at SS). The tree stage of the top
(flow/trig_top/clock_tree.tcl) now builds the register tree with TritonCTS,
takes the eight lane pins off it and drives them through a hand-placed branch
up the centre channel and along the spine, about 92 um between repeaters, and
adds delay stages on the early side until the means meet. The lane's latency
is measured per corner on its routed database at the slew its pin sees, which
is 13.5 ps longer at SS than with an ideal clock.

The first tree with 20 ps of hold margin on every path stopped hold repair at
the buffer limit:

.. code-block:: none

   RSZ-0060 ... 3,459 buffers, hold -27.8 ps, 5,336 endpoints

Most of those were port and scan paths that the top's own skew makes hard, so
the margin now sits only on the lane pins and the 398 registers that capture
from lanes, as flow-only hold uncertainty.

================================== ================================== ====================
Figure (trig_top, after the tree)  SS                                 FF
================================== ================================== ====================
Top flops, mean and range          603.3 ps, 62.5 ps                  371.2 ps, 56.4 ps
Lane clk pins                      329.7 to 330.9 ps                  about 209 ps
Lane's own latency, mean           275.0 ps                           164.5 ps
Lane mean minus top mean           +2.4 to +2.6 ps                    about +2.4 ps
Setup WNS / TNS                    -40.2 ps / -1.76 ns
Hold WNS                                                              -0.3 ps
Standard cells                     18,320 (about 3,400 hold buffers)
================================== ================================== ====================

The 10 ps bound on the means holds at both corners. The 40 ps bound on the
spread is missed at the top (62.5 ps, the sample registers at the outer
columns) and inside the lane (55.5 ps, its gated register banks). The setup
misses started at ``rdo_ready`` into the readout buffer's clock gate; the RTL
has since taken ``rdo_ready`` off that enable. The hold buffers put the top's
cells over the 15,000 estimate.

Global routing of this tree, in a session of its own with an adjustment of
0.25, had no overflow after 17 extra iterations. The incremental global route
inside the repair did not finish in 34 minutes and was stopped, so the top has
not reached detailed routing. Only 17 of 1,403 M7 guides lie over a lane,
although the lane LEF obstructs M1 to M6 only; the router prefers M2 and M4
detours through the channels, and why is not found yet.

After the RTL took ``rdo_ready`` off the clock gate's enable, the tree stage
was run again (run top-cts-2): setup at SS read -41.0 ps (TNS -2.14 ns), now
from ``rdo_ready`` through the load select of the 135 readout output registers,
against the port's 470 ps input budget. Hold at FF read -0.3 ps with 18,272
standard cells.
