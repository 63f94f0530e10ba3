Flat timing: parasitics of the nets through a lane pin
=====================================================

``make check-flat`` on the second pass (both levels at 9_eco) read the lane's
SPEF once for each lane instance (``read_spef -path u_laneN``) and then the
top's. A net through a lane pin is split between the two files: the lane's
part runs from its driver or loads to the lane port, and the top's part starts
at ``*I u_laneN:pin``. OpenSTA annotated only one part, so every boundary net
lost wire:

.. code-block:: none

   flat: ff func: 3715 drivers without parasitics, 2605 partly annotated
   0.40    4.18    9.91  375.54 v u_lane4/output273/Y (BUFx2_ASAP7_75t_L)
   slack (VIOLATED)                                      -21.14

The 2605 partly annotated drivers match the 2605 top nets that reach a lane
pin. The same 3715 drivers still lacked parasitics in a trial on the stitched
file. The trial listed them all as clock-tree dummy loads (``clkload*/Y``,
275 at the top and 430 in each lane), whose outputs are unconnected.

Fix
---

scripts/stitch_spef.py writes one SPEF for the flat design. Each lane's
names go under its instance, with their own name map keys, and each boundary
net is written once, under the top's net name: the top's part, then each lane
part with its subnodes renumbered, with the two pin nodes (the top's
``u_laneN:pin`` and the lane's port) joined as one subnode carrying both
ground capacitors. Coupling capacitors keep their other node under its flat
name. On the second pass it joins 2856 lane pins (357 ports, 8 lanes) into
2605 nets and writes 270,380 nets (550 MB) in 35 to 56 s. A lane net with two
ports, which would join two top nets, stops the stitcher.

scripts/flat_timing.tcl stitches once for each corner's pair of files and
reads the one file in each session. It then reads ``report_parasitic_annotation
-report_unannotated`` and stops if any driver lacks parasitics or is partly
annotated, unless its output pin is unconnected. The summary line is now
``N drivers without parasitics, N partly annotated, N unconnected``.
``FLAT_SPEF`` gives a flat SPEF to read instead of stitching. The result lines,
the table and the verdict are unchanged.

On the joined net of the example, output273 now drives 11.42 fF, the same
load that the top's timing with the lane's view shows at the lane pin. The
clock nets into the lanes' ``clk`` pins are joined in the same way.

Results
-------

Run flat-stitch-2 (flat-stitch-1 stopped because the script could not yet
see that the dummy loads are unconnected, since ``get_nets`` gives ``NULL``
for an unconnected pin). The "before" column is the check-flat run from before
this change on the same databases.

===================== =================== =================
WNS (TNS), ps         before              flat-stitch-2
===================== =================== =================
SS func setup         -12.6 (-29.2)       -11.2 (-24.9)
SS func hold          -6.8 (-31.2)        +8.8
SS shift setup        +4135.0             +4117.4
SS shift hold         -6.8 (-15.9)        +7.8
FF func hold          -21.1 (-1066.5)     -0.7 (-5.4)
FF shift hold         -15.8 (-471.4)      -0.1 (-0.1)
Without parasitics    3715                0 (3715 unconnected)
Partly annotated      2605                0
===================== =================== =================

.. code-block:: none

   flat: ff func: 0 drivers without parasitics, 0 partly annotated, 3715 unconnected
   flat_timing: FAIL, 3 of 6 checks have negative slack; 9_eco.odb and 9_eco.odb,
     extracted parasitics, worst setup -11.2 ps, worst hold -0.7 ps

The FF func hold miss is now in the top alone, not through a lane pin:
``u_readout.u_fifo.entry[1486]`` to ``entry[1351]``, -0.71 ps, between two
FIFO clock gates. The worst path through a lane pin at FF holds by +4.83 ps in
both modes. The FF shift miss (-0.1 ps) has not been looked at.
The SS setup miss is now through a lane pin, into ``u_lane7`` and ``u_lane6``
(``cfg_wdata_pin[30]``, -11.2 and -10.2 ps). The old -12.6 ps path did not go
through a lane pin, and the old report does not name it.

Against the lane's view
-----------------------

Trials flat-paths-ff and flat-paths-ss time some boundary paths in the flat
design. Trials view-ff and view-ss time the same paths with the top's netlist
and SPEF and the lane's Liberty view, as the top's own flow does. Slack in ps:

======================================================== ===== ======= =======
Path                                                     Check View    Flat
======================================================== ===== ======= =======
u_lane4 rdo_data[36] to u_readout.return_data[164]       FF    +25.4   +13.2
u_lane4 rdo_valid to u_readout.return_data[132]          FF    +31.1   +22.0
lane_smp_data[210] into u_lane1 smp_data[82]             FF    +32.0   +4.8
lane_cfg_wdata[30] into u_lane7 cfg_wdata[30]            SS    +29.6   -11.2
u_lane4 rdo_data[36] to u_readout.return_data[164]       SS    +647.1  +656.3
======================================================== ===== ======= =======

The differences that remain come from the view, not from missing wire:

- Lane clock pin. The view's ``clk`` pin is 13.23 fF at FF, so
  ``clk_lane_column_2_1`` drives 31.12 fF with the view and 19.98 fF flat.
  Flat, the lane clock reaches ``u_lane4/clkbuf_0_clk`` at 188.1 ps with a
  19.0 ps slew. With the view it reaches the pin at 195.3 ps with a 29.1 ps
  slew.
- One table for each arc and corner. The view's clock-to-output arc depends
  only on the output load (217.3 ps at 11.42 fF), so it does not see the clock
  pin's slew. Flat, the lane drives ``rdo_data[36]`` 17.4 ps sooner (395.3
  against 412.6 ps) and the top's AO21 takes 26.2 instead of 21.1 ps behind
  the whole wire. The view's setup and hold checks are scalars. The broadcast
  ``lane_cfg_wdata[30]`` (``place3512``, a BUFx5 driving 108.6 fF with the
  view and 88.6 fF flat) reaches ``u_lane7`` with a 1632 ps slew at SS. The view's 139.3 ps setup ignores
  that slew. Flat, the path from ``place3512/Y`` through the lane's first
  buffer ``hold3948`` takes 610.5 ps.
- Input pin load. The view gives ``smp_data[82]`` 5.71 fF, so the top's
  inverter ``_09756_`` drives 6.73 fF and takes 17.0 ps. Flat it drives
  1.59 fF and takes 7.2 ps. The lane's constraints put ``set_load 5`` on every
  input, which matches the difference. Inside the lane the path passes two
  hold buffers that the view's scalar 121.0 ps hold stands for.

Checks
------

The annotation check failed on a bad input, a stitched file with its last
joined net left out by tests/cases/flat_boundary_cut.py (run
flat-boundary-cut):

.. code-block:: none

   flat_boundary_cut: left out net *17751 (clk_lane_column_3_1_out) of trig_top/checks/flat_ss.spef
   flat: ss func: 1 drivers without parasitics, 0 partly annotated, 3715 unconnected
   flat_timing: FAIL, the ss func session stopped: 1 drivers of a load lack parasitics, first clk_lane_column_3_1/Y; ...
   expect_failure: PASS, the check failed as expected (2 findings)

The command was ``FLAT_SPEF=<cut file> FLAT_CORNERS=ss FLAT_MODES=func``
through scripts/expect_failure.py with tests/cases/flat_boundary_cut.says. It
is not yet among the make selftests. The selftest of the renamed lane instance
(``make check-flat-selftest``'s commands, run flat-selftest) still fails as it
should. Given an instance ``u_lane9`` that the top does not have, the stitcher
stops with ``stitch_spef: FAIL, ... has no instance u_lane9 in its name map``
and writes no file.

Not checked: ``FLAT_ESTIMATE=1`` with stitching; the SS shift hold and FF
shift hold worst paths; the view's timing of the top-only FIFO path; a design
whose lane passes a net straight from one port to another.
