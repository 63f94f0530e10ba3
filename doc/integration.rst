Boracite-TRIG integration guide
===============================

Boracite-TRIG is delivered as one hard block, ``trig_top``, of 731.376 x
212.220 um in the ASAP7 PDK. It holds eight placed copies of the lane
partition ``trig_lane`` (171.072 x 86.940 um) in two mirrored rows, and the
top logic in the spine between them. The block runs from one clock at
1.0625 GHz (941 ps) and has one reset. All 1,302 signal pins are on M7 at the
south edge, where the de-interleaver abuts the block. Signals are routed on M2
to M7, and M8 and M9 carry the block's power grid.

The ports, registers and packet formats are defined in the Boracite-TRIG
interface, and the floorplan, clock tree and budgets in the Boracite-TRIG
specification. This guide tells you how to take the block into the chip.
Release 1.0 is built from the databases listed under `Released databases`_,
and what is still open is listed under `Known misses`_.

Released databases
------------------

Release 1.0 is one set of four databases, each signed off in its own release
run, and every hand-off view of a level is written from that level's
database. Each database was built by an earlier commit of the flow than the
release, some stages resumed by hand. A stage's stamp records the hash of
every file it read, and ``scripts/stamp_commits.py`` names the commits whose
files have those hashes (run stamps-rel-1). Where several commits match, the
first and last by date are given.

============== ========================================== =====================================
Level          Database and how it was built              Sign-off
============== ========================================== =====================================
trig_lane      ``9_eco`` of 2026-12-24: stages to its     rec-lane-split, rel-lane-split
               finish by the flow of 1d826c9 to d9e6261,  (earlier so_lane_full5, rel-lane-1)
               its SRAM clock ECO by the stage that
               e992fba added; that stage left no stamp
trig_lane_eco  ``9_eco`` of 2026-12-24 on that lane:      rec-lane-eco-split,
               patch, repair and ECO stages by the flow   rel-lane-eco-split (earlier
               of 5dea8fc to d22c95a                      rec-lane-eco-1, rel-lane-eco-2)
trig_top       ``9_eco`` of 2026-12-25 on the closed      rec-top-p4swap, rel-top-p4
               lane: tree stage by the flow of 962f272
               to 54b065c (eb90354 among them), the
               other stages to its finish by 04c64dd to
               58916e4; ECO stage by 28a816e to 03cd19c,
               its stopped route resumed by a6d7d06
               (top-eco-5-resume), Vt swaps by 5249077
               (hold-swap-1)
trig_top_eco   ``9_eco`` of 2026-12-25: the closed top    rec-top-eco-p4swap2, rel-top-eco-p4
               taken unchanged with the ECO lane's views
               by the flow of 5249077 to 7420ddf
============== ========================================== =====================================

The lane levels' record and release runs were repeated at the release with
the lane budget split of the specification (see `Lane budgets`_); their
figures equal the earlier runs', the split's own slack aside. ``make signoff``
at the release commit does not rebuild these databases: see `Known misses`_.

Hand-off views
--------------

You write the views of a level with ``make handoff LEVEL=trig_top``, or with
``LEVEL=trig_lane`` for the lane alone. They are written into
build/LEVEL/handoff from the level's final database, ``9_eco``, which is the
database that sign-off reads. The ECO levels of the late change are written
the same way with ``LEVEL=trig_lane_eco`` and ``LEVEL=trig_top_eco``. If a
level keeps its database elsewhere, you name the build folder with
``HANDOFF_BUILD`` and the database with ``HANDOFF_SOURCE``, and ``HANDOFF``
moves the output folder. ``HANDOFF_SIGNOFF`` and ``HANDOFF_CLOCK_REPORT``
name other sources for a lane's budgets. The hand-off reads the database as a
finished file and never reruns a flow stage, so a missing database stops it.

================ ================================= =============================================
View             Files                             How integration uses it
================ ================================= =============================================
Layout           ``NAME.gds``                      merged into the chip layout
Abstract         ``NAME.lef``                      placing the block and routing the chip
                                                   around it
Timing model     ``NAME_ss.lib``,                  chip timing with the block as one cell,
                 ``NAME_tt.lib``,                  one file a corner
                 ``NAME_ff.lib``
Netlist          ``NAME.v``                        block timing and gate-level simulation
Power netlist    ``NAME_power.v``                  LVS and simulation with supplies
Parasitics       ``NAME.spef``                     block timing with the netlist, at every
                                                   corner
Constraints      ``NAME_func_ss.sdc`` to           block timing in one mode (func, shift) at
                 ``NAME_shift_ff.sdc``, six files  one corner (ss, tt, ff)
Clock reports    ``NAME_func_ss_clock.rpt`` to     mean register arrival at the corner, and
                 ``NAME_shift_ff_clock.rpt``       the constraints' reference pin
Lane views       ``trig_lane.lef``,                in the top's folder only, for the eight lane
                 ``trig_lane_<corner>.lib``        instances of the top netlist
Lane budgets     ``trig_lane_budgets.sdc``,        in the lane's folder only
                 ``trig_lane_budgets_shift.sdc``
Flat timing      ``flat_timing.txt``,              in the top's folder only
                 ``flat_<corner>_<mode>.rpt``
================ ================================= =============================================

The kit has no layout for its SRAMs, so the GDS keeps ``fakeram_256x128`` and
``fakeram_256x64`` as empty cells. You replace them with the memories'
own layout before the chip's DRC and LVS. The lanes' layout is inside the
top's GDS.

Timing models
^^^^^^^^^^^^^

Each Liberty file is written in an OpenROAD session of its own with only its
corner loaded, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The models are written from the extracted parasitics
and the project's constraints with ``clk`` undriven, because a driving cell on
the clock would add its delay, about 25 ps, to every arc. ``scan_en`` is left
free, so the models keep the scan arcs.

``write_timing_model`` gives each input's setup and hold as one number, read
at a single input slew. Each model is therefore merged from two models of its
corner (``scripts/view_merge.py``): the hold arcs from one written with every
data input at a 0 ps edge, the setup arcs from one written with every data
input at 80 ps, and each data input carries ``max_transition`` of 80 ps. The
model is then safe for setup and for hold at any edge up to that limit, and
the level above must keep every edge into the block within it: the top's
repair buffers to it, and ``make check-lane-pin-slew`` measures every lane
input pin of the extracted top against it at SS. On the lane at SS the setup
arcs read 25.7 to 28.6 ps later at 80 ps than at a sharp edge (run
view-slew-1). Views written before this change, release 1.0's among them,
come from a sharp edge alone: in the top rebuilt at 4f6a4b4 nothing limited
the edges into the lanes, which reached 534.6 ps at SS, and flat timing read
scan_in[1] into lane 0 about 50 ps worse than the lane's model did (runs
view-slew-1 and t36-flat).

The lane's three models and its LEF are the same files as the views that the
top was built and signed off on. The top's folder carries these files too,
because its netlist instantiates ``trig_lane`` eight times.

Parasitics
^^^^^^^^^^

Each level has one SPEF file, which you read for every corner. The kit's
extraction rules hold a single model, and sign-off's own extraction writes the
same file for SS, TT and FF. The hand-off SPEF is the flow's extraction of the
final database. Apart from its date it is the file that sign-off extracted in
runs so_lane_full4 and so_top_eco1.

Constraints
^^^^^^^^^^^

The project's constraints count every port budget from the mean clock arrival
at the block's registers. They take that mean from the sign-off command's
procedure ``at_mean_arrival``, which names the register nearest the mean as a
reference pin. Each hand-off SDC is written with ``write_sdc`` from a session
that read the project's constraints with one corner and the extracted
parasitics loaded, as sign-off reads them, so there is one SDC for each mode
and corner. It names that corner's reference pin and reads no other file. You
time the block at a corner with that corner's SDC. The table compares the
worst slack in mode ``func`` that a fresh STA session reads from a level's
hand-off netlist, SPEF and SDC with the figure of the level's release run, on
the fourth pass's databases. The lane's figures are from run hcmp-p4, whose
SDC was then one per mode. The top's are from run hcmp-p4c, with the SDCs of
the corner alone. With one SDC per mode, written with SS, TT and FF loaded
together, the register nearest the mean at all three corners was named, and the
top read +0.0 ps of setup at SS and -1.0 ps of hold at FF (hcmp-p4).

======== =============== ============ ========== ============
Level    Check           Hand-off     Sign-off   Sign-off run
======== =============== ============ ========== ============
Lane     setup at SS     +2.3 ps      +2.3 ps    rel-lane-1
Lane     hold at FF      +4.8 ps      +4.8 ps    rel-lane-1
Top      setup at SS     +1.4 ps      +1.4 ps    rel-top-p4
Top      hold at FF      +0.1 ps      +0.1 ps    rel-top-p4
======== =============== ============ ========== ============

You check a hand-off folder with ``make check-handoff LEVEL=NAME``. It fails
when a view is missing or empty, when a clock report or the flat timing
summary lacks a section, when an SDC runs anything that is not a plain SDC
command or names a path outside the folder, or when an SDC does not read
cleanly in a fresh ``sta`` session with the folder's netlist and the kit's
Liberty. ``make check-handoff-selftest`` runs it on a bad folder, which it must
fail.

With the kit's Liberty, OpenSTA passes no clock edge through
``ICGx1_ASAP7_75t_R`` while ``scan_en`` is held at 1, as the shift SDCs hold
it, so every scan hop into or out of a gated bank is left untimed. If you time
the shift SDCs with that Liberty, first remove the ``when`` condition of the
gate's ``combinational_fall`` arc from CLK to GCLK, as sign-off does, or leave
``scan_en`` free in shift.

ECO design
^^^^^^^^^^

You write and check the views of the design with the late change with
``make handoff check-handoff LEVEL=trig_lane_eco``, and then with
``LEVEL=trig_top_eco``. They are written into build/trig_lane_eco/handoff and
build/trig_top_eco/handoff from each level's ``9_eco`` database, which is the
one that the level's sign-off configuration reads. The ECO levels build the
designs ``trig_lane`` and ``trig_top``, so their folders hold the same views
under the same file names as the closed design's.

The top's folder carries the ECO lane's LEF and Liberty from
build/trig_lane_eco/views, on which the top ECO level is timed. The top's own
cells, wires, netlist and parasitics are the closed top's, and its GDS holds
the ECO lane's layout in the eight lane sites. Its flat timing links the ECO lane's netlist under the top ECO
level's with both levels' own parasitics. You run the same timing on its own
with ``make check-flat FLAT_LANE_LEVEL=trig_lane_eco
FLAT_TOP_LEVEL=trig_top_eco``.

The lane's budgets follow signoff/trig_lane_eco.toml. They take the lane
latency from the closed top's clock report,
build/trig_top/reports/cts_clock.rpt, because the top ECO level keeps the
closed top's clock tree. That latency was measured on the closed lane, not on
the ECO lane.

Pins
----

The pins run west to east in the de-interleaver's order, channel by channel
with ch0 at the west end. The control group sits in the middle of the edge,
between ch3 and ch4. Each channel's 129 pins are ``smp<k>_data[0]`` to
``smp<k>_data[127]`` followed by ``smp<k>_valid``, on a 0.512 um pitch under
the column of lanes that serves the channel.

======== ================ ==========================================
Group    Pins             x, um
======== ================ ==========================================
ch0      129              25.728 to 91.264
ch1      129              91.776 to 157.312
ch2      129              196.544 to 262.080
ch3      129              262.592 to 328.128
control  270              336.064 to 396.288
ch4      129              403.648 to 469.184
ch5      129              469.696 to 535.232
ch6      129              573.952 to 639.488
ch7      129              640.000 to 705.536
======== ================ ==========================================

The control group starts at its west end with ``scan_en``, ``scan_in``,
``scan_out``, the trigger outputs, the command link and ``rst_n``. ``clk`` is
next, at x = 365.632 um, and the readout bus follows on its east side, with
``rdo_ready``, ``rdo_valid``, ``rdo_last``, ``rdo_tag`` and ``rdo_data``. The
complete order is the list that the top's flow is built from,
flow/trig_top/pin_order.txt, and the LEF gives each pin's exact shape.

Clock
-----

``clk`` enters at the middle of the south edge. Inside the block it runs north
to the middle of the spine and is balanced from there to every register, the
lanes' included. Every port budget counts from the mean clock arrival at the
spine's own registers, the lanes' left out, since the top is signed off with
each lane as a timing view. Flat timing counts from the same register. You
balance the chip's clock to the de-interleaver
against the block's latency in the table. It is the hand-off's clock report
of the top-eco-1 database in mode ``func``, counted from ``clk`` driven by
``BUFx4_ASAP7_75t_R`` as in sign-off.

======== ==================================
Corner   Mean register arrival from ``clk``
======== ==================================
SS       590.3 ps
TT       442.2 ps
FF       358.4 ps
======== ==================================

In scan shift the same pin carries 100 MHz. There is no other clock and no
clock crossing inside the block.

Lane clock pins
^^^^^^^^^^^^^^^

The top's tree reaches each lane's ``clk`` pin ahead of the spine's registers
by the lane's own insertion delay, so that the lane's registers are clocked
with the spine's. The insertion delay is the mean arrival at the lane's 4,473
flops from its ``clk`` pin, measured on the lane's extracted 9_eco database at
the slew that the top gives the pin. The top's clock tree run top-cts-5
measured it and balanced the tree against it with seven register delay stages.

======== ================ =========== ===============================
Corner   Insertion delay  Pin slew    Lane mean less the spine mean
======== ================ =========== ===============================
SS       275.2 ps         48.5 ps     +4.4 ps
FF       164.7 ps         31.4 ps     +5.1 ps
======== ================ =========== ===============================

These offsets are from the clock tree stage. In the released top the lanes'
means land 14.6 to 20.9 ps before the spine's at SS (run clock-rel-1), inside
the specification's bounds of -62 to +31 ps (see `Known misses`_ for the
spread). The lane's own clock
report counts from a driven ``clk`` port and reads about 24 ps more at SS.

Port budgets
------------

The block's constraints give each group of ports a share of the period outside
the block, counted from the mean clock arrival at its registers. Minimum
delays are 0. Every input is timed as driven by ``BUFx4_ASAP7_75t_R``, and
every port is loaded with 5 fF.

============== ============================ ===== ========= ========= =========
Group          Ports                        Dir   Share     ``func``  ``shift``
============== ============================ ===== ========= ========= =========
Samples        ``smp<k>_data``,             in    40%       376.4 ps  4.0 ns
               ``smp<k>_valid``
Command link   ``cmd_data``, ``cmd_valid``  in    55%       517.55 ps 5.5 ns
Command ready  ``cmd_ready``                out   55%       517.55 ps 5.5 ns
Readout ready  ``rdo_ready``                in    50%       470.5 ps  5.0 ns
Readout        ``rdo_data``, ``rdo_valid``, out   50%       470.5 ps  5.0 ns
               ``rdo_last``, ``rdo_tag``
Trigger        ``trg_*``                    out   45%       423.45 ps 4.5 ns
Scan in        ``scan_en``, ``scan_in``     in    40%       376.4 ps  4.0 ns
Scan out       ``scan_out``                 out   40%       376.4 ps  4.0 ns
============== ============================ ===== ========= ========= =========

For an input, the share is what the driver's clock-to-output and the wire may
take. For an output, it is what the receiver's wire and setup may take, so the
block's output is valid after the rest of the period. ``rst_n`` is
asynchronous. It has one period to reach the reset synchroniser, counted
without clock latency, and no hold check.

Lane budgets
------------

The lane's budgets are for a chip that places ``trig_lane`` on its own, or
builds a top of its own around it. Sign-off holds the lane to the shares of
its ``[[timing.port]]`` entries. Every lane-to-top path runs between a
register at the lane pin and one in the spine, and is split as the
specification derives it (section Port budgets): the lane keeps what its
registered pins take plus 10 ps, 29% of the period for inputs and 24% for
outputs, and the outside gets the rest, 71% and 76%. On the released
databases this leaves the top 48.0 ps and 51.0 ps over what its side of those
paths takes (run budgets-rel-1), and ``make check-budgets`` measures both
sides again on any pair of databases. The scan ports get 40%, as at the top's
pins. The period and the uncertainty of 28 ps for setup and 8 ps for hold are
the top constraints' own.

These shares count from the mean arrival at the lane's flops. The top's tree
reaches the lane's ``clk`` pin one insertion delay earlier (see `Lane clock
pins`_), so at the pin an input delay grows by that delay and an output delay
shrinks by it. The maximum delays take the SS insertion delay, 275.2 ps, and
the minimum delays the FF one, 164.7 ps. ``trig_lane_budgets.sdc`` holds the
``func`` column and ``trig_lane_budgets_shift.sdc`` the ``shift`` column, with
an ideal clock on ``clk``, ``BUFx4_ASAP7_75t_R`` on every other input and 5 fF
on every port. ``scripts/lane_budgets.py`` writes both during the hand-off
(handoff-rel-lane).

================= ========================================= ===== ====== ========== ========= ==========
Group             Ports                                     Dir   Share  ``func``   Pin min   ``shift``
                                                                         pin max              pin max
================= ========================================= ===== ====== ========== ========= ==========
Registered inputs ``rst_n``, ``smp_data``, ``smp_valid``,   in    71%    943.3 ps   164.7 ps  7375.2 ps
                  ``cfg_valid``, ``cfg_write``,
                  ``cfg_addr``, ``cfg_wdata``, ``frz_arm``,
                  ``frz_freeze``, ``rdo_start``,
                  ``rdo_mem``, ``rdo_pull``
Registered        ``cfg_rvalid``, ``cfg_rdata``,            out   76%    440.0 ps   -164.7 ps 7324.8 ps
outputs           ``vio_valid``, ``vio_kind``, ``vio_pos``,
                  ``rdo_valid``, ``rdo_last``, ``rdo_data``
Scan inputs       ``scan_en``, ``scan_in``                  in    40%    651.6 ps   164.7 ps  4275.2 ps
Scan outputs      ``scan_out``                              out   40%    101.2 ps   -164.7 ps 3724.8 ps
================= ========================================= ===== ====== ========== ========= ==========

The minimum delays are the same in both modes. Against the mean flop, a
registered input's budget outside the lane is 668.1 ps in ``func`` and 7.1 ns
in ``shift``, a registered output's 715.2 ps and 7.6 ns, and a scan port's
376.4 ps and 4.0 ns.

Flat timing
-----------

The top's folder carries the flat timing of both levels, which ``make
check-flat`` runs on the lane's and the top's final netlists with every lane
linked in and both levels' extracted parasitics. ``flat_timing.txt`` is its
summary, with the worst endpoints through a lane pin and the slack of each
corner and mode, and ``flat_<corner>_<mode>.rpt`` are the four sessions' full
reports, for setup at SS and hold at SS and FF in both modes. Negative slack
does not stop the hand-off, and its verdict is kept in the summary. A run that
stops, or one on estimated wires, stops the hand-off. Flat timing is made for
the top levels only. In ``trig_top``'s folder it times the closed design, and
in ``trig_top_eco``'s folder the ECO lane under the top ECO level.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, 2.0 um wide on a 6 um
pitch. M8 runs under them at the same width and pitch. M7 straps, 0.544 um on
a 5.44 um pitch, join M8 to the lanes' own M6 straps. You feed the M9 straps
from the chip's bumps, which are 16 um pads on a 50 um grid for each rail.

====== ====== ============== ================== ===========
Rail   Bumps  First bump, um Grid               Feed points
====== ====== ============== ================== ===========
VDD    60     15.688, 15.688 15 columns, 4 rows 420
VSS    56     40.688, 40.688 14 columns, 4 rows 384
====== ====== ============== ================== ===========

The VSS grid is offset from the VDD grid by half a pitch in both directions.
The feed points are the points on the M9 straps under each pad that the static
IR drop analysis feeds. flow/trig_top/power_sources.toml lists them, and
``make check-top-lists`` compares it with the built grid.

The block's static IR drop budget is 3% per rail from the M9 feed points to the
cells, 1% inside each lane and 2% in the top. The drop from the bumps to the M9
straps is outside that budget. Do not route chip signals over the block on M1
to M9.

Reset and scan
--------------

``rst_n`` is active low. Hold it low for at least 8 cycles of a running clock,
because the block samples it in a two-flop synchroniser and passes it to the
lanes through registers. The first command can be sent in the first cycle in
which ``cmd_ready`` is high.

The block has 18 scan chains. Chains 2k and 2k+1 run through lane k, and chains
16 and 17 through the top's own registers. Every flop has only an inverting
output, so a chain of odd length returns the complement of the pattern shifted
in. Hold ``scan_en`` at 0 in operation and at 1 during shift at 100 MHz. The
block's timing covers only these two states, and no capture mode is timed.

Known misses
------------

The project's list of pending sign-off items holds these entries. Each figure
is from the run named beside it. Every level of the released set gives
SIGNOFF PASS in its release run, and flat timing passes with either lane
(flat-p4-topref, flat-p4-eco-topref).

================= ================================================ ==================
Item              Figure                                           Run
================= ================================================ ==================
Clock spread      at FF the top's flops spread over 46.9 ps and    clock-rel-1
                  the lanes' over 38.6 ps, 33.4 ps inside one
                  lane, against the specification's 15 ps for a
                  scan hop without a hold buffer. The lane means
                  are inside their bounds. Sign-off and flat
                  timing pass; the spread is paid in hold buffers.
Rebuild           ``make signoff`` at 4f6a4b4, in a folder of      t35-grt,
                  saved stages whose stamps match that commit      t36-signoff,
                  (the top redone from its tree stage in t35),     t36-flat,
                  gave SIGNOFF PASS at all four levels, in the     rel-t36-top
                  release runs too (top port skew 24.1 ps
                  against 47.05 ps). Its flat timing
                  fails at SS in mode func: -12.2 ps on
                  scan_in[1] into lane 0's first scan flop, where
                  the lane's model reads about 50 ps better than
                  the flat session. From an empty folder at        r11-signoff,
                  a35979f, with views that take setup at the       r11-eco
                  inputs' 80 ps slew limit, both lane levels
                  passed sign-off and their release runs, and
                  the top's ECO stopped on pins without access
                  points, so neither top level was built. The
                  released views come from the databases above.
================= ================================================ ==================
