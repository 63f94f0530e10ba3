Boracite-TRIG integration notes
===============================

Boracite-TRIG is delivered as one hard block, ``trig_top``, of 731.4 x 213.3 um in
the ASAP7 PDK. It contains eight placed copies of the lane ``trig_lane`` and
the top logic in a central spine. It runs from one clock at 1.0625 GHz and has
one reset. Every pin is on the south edge, where the de-interleaver abuts it.
Signals are routed on M2 to M7, and M8 and M9 carry the block's power mesh.

The ports, registers, packet formats and cycle timing are defined in
doc/interface.rst. The design, its floorplan and its budgets are described in
doc/specification.rst. This page lists what you need to place the block in the
chip and to drive it.

Hand-off views
--------------

``make handoff LEVEL=NAME`` writes the hand-off views of level NAME into
build/NAME/handoff/, from the level's final database (``9_eco`` for the lane,
whose routed database took one clock ECO, and ``8_final`` for the top). The
closed design's levels are ``trig_top`` and ``trig_lane``. The lane's views
have been built. The top is routed, but its views have not been written yet,
and its timing is not closed (see the README's status).

=================== ========================================= ==================
View                File                                      Corners or modes
=================== ========================================= ==================
Layout              ``NAME.gds``
Abstract            ``NAME.lef``
Timing model        ``NAME_<corner>.lib``                     ss, tt, ff
Netlist             ``NAME.v``
Parasitics          ``NAME.spef`` (ASAP7 has one RC set)
Constraints         ``NAME_func.sdc``, ``NAME_shift.sdc``     func, shift
=================== ========================================= ==================

Flat timing of both levels together is made by ``make check-flat`` once both
are routed.

The ECO keeps the outline and every pin, so its LEF matches the closed
design's.

The Liberty views are written from an SDC without a driving cell on ``clk``,
one corner per session. Otherwise every arc would include the delay of the
clock port's driver (about 25 ps in ASAP7), and every view would carry the slow
corner's clock-to-output.

Pins
----

The pins follow the de-interleaver's order, channel by channel with ch0 at the
west end. Each channel's 129 sample pins lie under the column of lanes that
serves it (ch0 and ch1 under the west column, ch6 and ch7 under the east
column). The control group of 270 pins (clock, reset, command link, readout,
trigger and scan) spans about 60 um centred on the middle of the edge, from
x = 330 to 390 um.

The reference for the pin order is the list that the top's flow generates,
flow/trig_top/pin_order.txt. The LEF gives each pin's layer and exact
position. Sample word k holds sample 0, the earliest, in bits
7:0.

Clock
-----

``clk`` enters in the control group at the middle of the south edge. Inside the
block it runs north to the middle of the spine and is balanced from there to
every register, lanes included. The insertion delay from the pin to the mean
register arrival is reported by the top's clock tree run, which has not been
run yet. Balance your clock to the de-interleaver against that figure, because
every port budget counts from the mean clock arrival at the block's registers.

In scan shift the same pin carries 100 MHz. There is no other clock and no
clock crossing inside the block.

Reset
-----

``rst_n`` is active low and may be asserted in any cycle. Hold it low for at
least 8 cycles of a running clock, because the block samples it in a two-flop
synchroniser and passes it to the lanes through registers. The clock must run
during reset. ``cmd_ready``, ``rdo_valid`` and ``trg_valid`` fall within the 8
cycles, once the reset has passed those registers, and stay low until every
lane has left reset. The first command can be sent in the first cycle in
which ``cmd_ready`` is high, and the block's time base reads 0 in that cycle.

Scan
----

The block has 18 scan chains. Chains 2k and 2k+1 run through lane k, and chains
16 and 17 through the top's own registers. Every flop is a scan flop with only
an inverting output, so a chain of odd length returns the complement of the
pattern shifted in. The chain lengths come from the scan report of the build.

Hold ``scan_en`` at 0 in operation and at 1 during shift, at 100 MHz. The
block's timing covers only these two states, and no capture mode is timed.

Power
-----

The block's VDD and VSS mesh is on M8 and M9. Feed its M9 straps from the
chip's bumps on a 50 um grid for each rail. The block's static IR drop budget
is 3% per rail from the M9 feed points to the cells (1% inside each lane and 2%
in the top), with the SRAMs counted at 1.5 mW per 256x128 and 0.8 mW per
256x64. The drop from the bumps to the M9 straps is outside that budget. Do not
route chip signals over the block on M1 to M9.

Port budgets
------------

The block's constraints give each group of ports a share of the 941 ps period,
counted from the mean clock arrival at its registers. Minimum delays are 0.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into
5 fF.

=============== ======= ========================================================
Ports           Budget  Meaning for the chip
=============== ======= ========================================================
``smp<k>_*``    376 ps  the de-interleaver's clock-to-output and wire may use
                        up to 40% of the period
``cmd_*``       518 ps  the link's sender and wire may use up to 55%, and
                        ``cmd_ready`` is valid after at most 45%
``rdo_*``       470 ps  outputs are valid after at most 50%, and
                        ``rdo_ready`` may arrive up to 50% late
``trg_*``       423 ps  outputs are valid after at most 55%, leaving 45% for the
                        receiver
``scan_*``      376 ps  inputs may use up to 40%, and outputs are valid after at
                        most 60%, with the same shares of 10 ns in shift
=============== ======= ========================================================

Command link
------------

The host sends packets of 32-bit words on ``cmd_data`` with ``cmd_valid``, and
a word moves in a cycle in which ``cmd_valid`` and ``cmd_ready`` are both high.
A header has bit 31 set, the opcode in bits 30:28, the target in bits 27:24,
the register address in bits 23:20, the memory select in bit 19, the check
pattern ``7'b1011010`` in bits 7:1 and an even parity bit in bit 0. A WRITE
header is followed by two payload words with bit 31 clear, the first carrying
bits 15:0 of the value and the second bits 31:16.

The check pattern alone sets four bits, so the header's parity bit is 1 when
the fields in bits 31:8 hold an odd number of ones. The table shows a short
capture sequence.

======= ================================== ================ =====================
Step    Command                            Header           Payload
======= ================================== ================ =====================
1       WRITE lane 2 ``NCO_FREQ`` =        ``0x822000B5``   ``0x00000000``,
        ``0x40000000`` (4.25 Gb/s)                          ``0x00004000``
2       WRITE every lane ``LOOP_GAIN``,    ``0x884000B5``   ``0x00001207``,
        KP = 7, KI = 18                                     ``0x00000000``
3       WRITE top ``POST_COUNT`` = 100     ``0x8F2000B4``   ``0x00000064``,
                                                            ``0x00000000``
4       ARM                                ``0xA00000B4``   none
5       UNLOAD lane 5 history ring         ``0xC50000B4``   none
6       UNLOAD lane 5 NCO log              ``0xC50800B5``   none
7       READ top ``DROPPED``               ``0x9F4000B5``   none
======= ================================== ================ =====================

As an example of the parity, the ARM header sets bit 31, bit 29 (opcode 2) and
the four pattern bits 7, 5, 4 and 2. That is six ones, so bit 0 is 0 and the
word is ``0xA00000B4``. The UNLOAD of lane 5 sets bits 31 and 30 (opcode 4) and
bits 26 and 24 (target 5), which with the pattern gives eight ones. Selecting
the NCO log adds bit 19 and makes the parity bit 1.

A complete configuration also writes ``LEVELS``, ``PHASE_LIMIT``,
``WIDTH_LIMIT``, ``FREQ_RANGE`` and ``CTRL`` of each lane used, and
``LANE_MASK`` of the top, before the ARM. The link keeps commands in order, so
the ARM takes effect only after every earlier write has reached the lanes.

Words that do not form a valid packet are dropped and counted in ``DROPPED``.
After a reset the block drops words until it sees a valid header, so a packet
that was in flight at the reset is lost and must be sent again.

Trigger and readout
-------------------

``trg_valid`` is high for one cycle per capture. ``trg_time`` is 1024 times the
cycle index of the violating word plus the violation's position in 1/64
sample, counted on the block's time base. The lanes record ``POST_COUNT`` + 16
more words after the trigger word and then freeze, and the block leaves the
armed state, which you can read in ``STATUS``.

Replies leave on ``rdo_data`` with ``rdo_valid`` in the order of their
commands, and ``rdo_last`` marks the final word of each. You can hold
``rdo_ready`` low for any time without losing a word. ``rdo_tag`` tells the
words apart:

================ ============================================================
``rdo_tag``      Word
================ ============================================================
``0x08``         register reply from the top, value in bits 31:0
``0x00`` + lane  register reply from a lane
``0x10`` + lane  unload header
``0x20`` + lane  unload entry
``0x30`` + lane  error word, UNLOAD of an armed lane
================ ============================================================

Step 5 of the sequence above returns a header with tag ``0x15`` and then the
entries with tag ``0x25``. The header holds the entry count in bits 9:0 (at
most 512), the lane in bits 18:16, the memory in bit 12 and the freeze stamp,
the cycle index of the newest entry, in bits 127:80. Entry j, counted from 0
for the oldest, belongs to the word with cycle index
stamp - (count - 1 - j). Send the UNLOAD only after the trigger has frozen the
lanes, because an UNLOAD while armed returns one error word and leaves the
memories untouched.
