Boracite-TRIG specification
===========================

Boracite-TRIG is the serial-data violation trigger of the eight-channel
oscilloscope acquisition ASIC. It is built in the ASAP7 PDK and runs from one
clock at 1.0625 GHz (941 ps), the rate at which the de-interleaver delivers a
word of sixteen 8-bit samples per channel. Eight identical lanes each recover
the clock of one channel's data and judge every edge against it. The top
decodes the command link, merges the lanes' violations into one time-stamped
trigger, carries the sample buses to the lanes and serves register reads and
memory unloads on the readout bus.

Everything that is visible at the ports and in the registers, with the record
formats and the cycle timing of the ports, is defined in the Boracite-TRIG
interface.
This page describes how the design meets that interface, from the pipeline
and its arithmetic to the floorplans and budgets. It is written for the
engineers who build and verify the block.

Levels
------

The design is hardened in two levels. The lane is placed and routed once and
instantiated eight times in the top.

============================= ================ ===================================
Level                         Module           Sign-off level
============================= ================ ===================================
Lane, hardened, placed 8x     ``trig_lane``    ``trig_lane``
Top                           ``trig_top``     ``trig_top``
Lane after the late change    ``trig_lane``    ``trig_lane_eco``
Top after the late change     ``trig_top``     ``trig_top_eco``
============================= ================ ===================================

Both levels have the SDC clock ``clk`` on port ``clk`` in two modes. In mode
``func`` the period is 941 ps and ``scan_en`` is held at 0. In mode ``shift``
the period is 10 ns and ``scan_en`` is held at 1. The parameter ``EDGE_SLOTS``
(S below) sets the number of edge slots per word. It is 4, and 3 is the only
other value that fits the 32-bit record format.

The lane
--------

A lane takes one word of 16 samples per cycle from its channel. It finds the
threshold crossings, packs up to S edges per word into slots, interpolates each
edge to 1/64 sample and measures it against the phase of a numerically
controlled oscillator (NCO). A proportional and integral loop filter steers the
NCO, so the NCO follows the data's clock. The limit tester judges every edge
against the early and late phase limits and the pulse-width limits, forms a
32-bit record per edge, and reports the word's first enabled violation. Every
cycle the lane writes the word's records into the history ring and the NCO's
phase and frequency into the NCO log, while it is armed.

A lane tracks data up to S x 1.0625 Gb/s, which is 4.25 Gb/s at four slots,
while the data has at most S edges a word on average. At that rate a UI is four
samples and a word spans exactly 4 UI. A clock pattern faster than
S x 1.0625 Gb/s has more edges and gives overflow words (see `Arithmetic`_).

Pipeline
^^^^^^^^

A word that is on the lane's sample pins in cycle c is held by the register of
stage k in cycle c + k. Stage 1 is the pin register.

===== ======== ================= ==============================================
Stage Cycle    Unit              Work
===== ======== ================= ==============================================
1     c + 1    input             ``smp_data`` and ``smp_valid`` registered at
                                 the pins, ``CTRL.enable`` applied
2     c + 2    threshold         samples compared with H, L and T, crossings
                                 of T found against the previous sample
3     c + 3    threshold         hysteresis resolved by a parallel prefix over
                                 the 16 samples, with the state carried from
                                 the previous word, and each event's crossing
                                 picked
4     c + 4    slots             events counted, carried edge and first events
                                 placed in slots, carry and overflow decided
5     c + 5    slots             sample pair of each slot fetched and measured
6     c + 6    interpolation     upper three bits of the fraction
7     c + 7    interpolation     lower three bits, position formed and clamped
8     c + 8    phase detector    position times the word's NCO frequency, one
                                 multiplier per slot
9     c + 9    phase detector    word's NCO phase added, phase error and UI
                                 index
10    c + 10   loop filter,      sum of the slot errors. Width, run length and
               limit tester      limit flags per edge
11    c + 11   spare             proportional and integral terms registered,
                                 records formed. The NCO adds the correction at
                                 the end of this cycle
12    c + 12   history           history word and NCO log entry written,
                                 word's violation selected
13    c + 13   output            ``vio_*`` on the lane's output pins
===== ======== ================= ==============================================

The loop latency is therefore 12 cycles. The NCO phase register is written at
the end of cycle c + 11, so the first phase that includes the correction of the
word is the one present in cycle c + 12. The NCO update itself is one cycle,
in which the phase adds 16 x F and subtracts the proportional term in one
40-bit three-input addition. Stage 11 is kept as the budget's spare stage. It holds
the scaled terms so that the path from the filter to the NCO has a full cycle,
and it can absorb a placement problem elsewhere in the loop.

Each phase detector uses the NCO phase and frequency of its own word, not the
NCO's present value. A carried pipeline beside the word delays the frequency to
stage 8 and the phase to stage 9. The NCO, the carried pipeline and the S
detectors are placed together because the NCO's outputs fan out to all S
multipliers and the loop bound leaves no stage to absorb the distance. If the
last carried stage must be split per detector, each copy carries a keep
attribute, because synthesis merges registers with equal inputs and the copies
would otherwise collapse back into one.

Arithmetic
^^^^^^^^^^

=================== =========================================== ==============
Quantity            Format                                      Width
=================== =========================================== ==============
Edge position p     signed, 1/64 sample from sample 0 of the    11 bits
                    word, clamped at -1024
NCO phase P         8-bit whole UI count and 32-bit fraction    40 bits
NCO frequency F     UI per sample x 2^32                        32 bits
Detector product    p x F, signed                               43 bits
Phase error e16     signed, 2^-16 UI                            16 bits
UI index u          whole UI, rounded to nearest                8 bits
Integral I          signed, clamped to -R..R                    32 bits
Violation position  p + ``DESKEW``, signed, not wrapped         12 bits
=================== =========================================== ==============

The detector computes ``(p x F) >>> 6``, which is the distance in UI from
sample 0 of the word to the edge, and adds it to the word's phase. One
multiplier of 11 x 32 bits per slot is enough because the magnitude of p is at
most 1024 and F is below 2^32, so the product is below 2^42 and fits in 43
signed bits. At 4.25 Gb/s F is 2^30 and a word advances the phase by 4 UI.

Positions are signed for three reasons. An edge whose crossing lies between
the last sample of the previous word and sample 0 has p between -64 and -1. An
edge found by the hysteresis may have its crossing in the previous word. A
surplus edge carried into the next word has its position re-expressed against
that word, which subtracts 1024. Positions before the
start of the previous word are clamped at -1024, the edge of the 11-bit range.

The carry exists because the rated rate leaves no spare slot. At 4.25 Gb/s a
word spans exactly 4 UI, so a word with edges near samples 0, 4, 8 and 12 gets
a fifth crossing whenever the next edge comes a fraction of a sample early. The
surplus edge is carried into slot 0 of the following word, and only when two or
more edges are left over is the word an overflow word. The carry absorbs jitter
while the data has at most S edges a word on average, which is as many as S
slots can judge. Denser data, such as a clock pattern faster than
S x 1.0625 Gb/s, gains one surplus edge every 1/(S x offset) words, which the
carry cannot drain, so the next one gives an overflow word. Its edges go
unjudged and its next edge is unmeasured. At four slots and 100 ppm that
happens about every 2,500 words with jitter and every 5,000 words without.

The run length is ``(u - u_prev) mod 256``. At 4.25 Gb/s 63 words span 252 UI,
so the 8-bit count cannot wrap between two edges less than 63 cycles apart. The
lane saturates the run length when the previous edge is 63 or more cycles
back, and the record keeps ``min(r, 31)``.

Loop and stability
^^^^^^^^^^^^^^^^^^

Each judged edge adds its phase error to the word's sum, and the proportional
term subtracts ``sum x 2^-KP`` from the phase. With four edges per word and the
reference setting KP = 7, a phase offset x is corrected by
4 x 2^-7 x = x / 32 per cycle, so the loop gain is K = 2^-5 per cycle.

The correction lands 12 cycles after the word, so the proportional loop is
``x(n+1) = x(n) - K x(n-11)``. At a frequency of w radians per cycle its
open-loop phase is -pi/2 - 11.5 w, and its gain is about K / w. These figures
follow:

================================================= =========================
Figure                                            Value
================================================= =========================
Crossover frequency                               K = 1/32 rad per cycle,
                                                  about 5.3 MHz
Phase margin, proportional path only              69 degrees
Critical gain K at which the loop oscillates      0.1365 per cycle
Gain margin at K = 2^-5                           4.4 times (12.8 dB)
Phase margin with KI = 18                         55 degrees
Phase margin with KI = 17                         43 degrees
================================================= =========================

KP = 6 still leaves 49 degrees, and KP = 5 only 8 degrees, so you should never
set KP below 6. The integral term adds phase lag, so keep KI at least KP + 11.
Fewer edges per word lower the gain in proportion, which only raises the
margins. The integral limit R must exceed the largest frequency offset to be
tracked (2^30 x 10^-4 = 107,374 for 100 ppm at 4.25 Gb/s, with data of at most
four edges a word on average).

Memories
^^^^^^^^

============= ================================== ==============================
Memory        Macros                             Content
============= ================================== ==============================
History ring  2 x ``fakeram_256x128``            one 128-bit history word per
                                                 cycle, 512 cycles
NCO log       1 x ``fakeram_256x64``             ``{F, P[31:0]}`` per cycle,
                                                 256 cycles
============= ================================== ==============================

The ring is written alternately, so entry j goes to macro j mod 2 at address
(j / 2) mod 256. Each single-port macro is then written every second cycle,
both macros carry the same activity, and together they hold 512 words of 128
bits at one word per cycle. The log writes its one macro every cycle. Both
memories write only while the lane is armed and stop on the freeze. Each keeps
a count of entries written since the arm that saturates at 512 or 256, and an
unload returns exactly those entries, oldest first, behind a lane header.

Every macro sits behind a wrapper (``trig_sram_256x128``, ``trig_sram_256x64``).
The kit's simulation models OR each write into the old word, so after the ring
wraps a read returns a mix of two captures. The project simulates both macros
with its own models in tb/models/, which replace the word on a write and return
the old word on a read in the same cycle. Sign-off names these as the macros'
models.

Clock and clock gating
----------------------

There is one clock domain and no asynchronous clock. Scan shift runs at 100 MHz
on the same port. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF
(0.77 V, 0 C), with 28 ps setup and 8 ps hold uncertainty and 5% OCV.

Clock gates are the kit's ICG cells behind the wrapper ``trig_clock_gate``. The
wrapper's enable is the gate's own enable OR the local reset. Every reset past
the synchroniser is synchronous, so a bank behind a closed gate would see no
clock edge during reset and keep its old state. The gate's test enable is
``scan_en``, so every gated bank shifts in scan mode.

The gates cover these banks:

* the history and NCO log write paths, closed while the lane is frozen
* the readout path, closed while no unload is active
* the lane and top register banks, each opened only by a write to it

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It may be asserted in any
cycle, and it must stay low for at least 8 cycles of a running clock. The top
samples it in a two-flop synchroniser behind a wrapper and sends the
synchronised reset to the lanes through a register tree of equal depth, so
every lane enters and leaves reset in the same cycle. At the lane's ``rst_n``
the reset is synchronous, and inside the lane it is registered once at the pin
like every other port.

No flop past the synchroniser has an asynchronous reset. The ASAP7 scan flop
has none, and every flop in the design is a scan flop.

The minimum length is the sum of the cycles that the reset needs to reach the
last flop it must clear, plus one cycle of margin:

========================================================= ======
Step                                                      Cycles
========================================================= ======
Two-flop synchroniser                                     2
Reset tree in the top (centre, half of the spine, lane)   3
Lane pin register                                         1
Clock gate latch, before a gated bank sees its edge       1
Margin                                                    1
Total                                                     8
========================================================= ======

The assertion passes the same registers as the release, so the outputs go
idle a few cycles after ``rst_n`` falls, within the 8-cycle minimum, and not at
once. Because the design has one clock domain, this reset is the whole design's
reset, and its effect is listed in the interface, section Reset. ``cmd_ready`` stays low
until every lane has left reset, so no command can reach a lane that is still
in reset.

Scan
----

Every flop is a scan flop of the kit's SDFH family. These cells have only a QN
output, so each stage of a chain inverts the data. A chain of odd length
shifts out the complement of what went in, and the scan shift simulation
expects exactly that.

========== ============= ========================================================
Chains     Owner         Path
========== ============= ========================================================
2k, 2k+1   lane k        ``scan_in[2k+1:2k]`` straight to the lane's
                         ``scan_in[1:0]``, and the lane's ``scan_out[1:0]``
                         straight to ``scan_out[2k+1:2k]``
16, 17     top           the top's own flops
========== ============= ========================================================

There are 18 chains in all. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``
are the lane ports that are not registered at the pin. ``scan_en`` is a
buffered net that case analysis holds at 0 in ``func`` and at 1 in ``shift``.
Registering it would break every chain, because that flop would itself shift.

The top
-------

=================== ============================================================
Unit                Work
=================== ============================================================
Sample pipeline     one register per bus in the spine, then the lane pins
Command decoder     checks headers, frames packets, drops and counts bad words,
                    orders commands as the interface requires
Configuration       pipelined register writes and reads along the spine
fan-out
Trigger merge       gathers the eight ``vio_*`` under ``LANE_MASK``, stamps the
                    first violation while armed, schedules the freeze
Readout arbiter     serves register replies and unloads in command order,
                    bounds lane pulls by the credits of its output FIFO
Reset               synchroniser and equal-depth register tree
Time base           48-bit cycle counter
=================== ============================================================

``cmd_ready`` and ``trg_*`` leave from registers. Because ``cmd_ready`` is
registered, the decoder decides from each header as it is accepted whether
the link must wait, and lowers ``cmd_ready`` in the next cycle.

The readout FIFO ends in a head register and a skid register, and
``rdo_valid``, ``rdo_last``, ``rdo_tag`` and ``rdo_data`` leave through one
2:1 mux behind them. The skid register copies the head word in every cycle in
which it is empty, and keeps it when ``rdo_ready`` is low. ``rdo_ready`` then
reaches only the skid register's valid flag and the arbiter's credit count, so
it never selects the load of the 135-bit head register. Without the skid
register, the flow read -28.3 ps at SS on that select after the top's clock
tree, even with the output registers clocked 33 ps late (run top-cts-3).

Word timing in the top
^^^^^^^^^^^^^^^^^^^^^^

A word with cycle index m is on the top's ``smp<k>`` ports in cycle m and on
the lane's sample pins in cycle m + 1, after the spine register. Its violation
is on the lane's ``vio_*`` pins in cycle m + 14, and the merge recovers the
index by subtracting that fixed latency from its counter.

Freeze timing
^^^^^^^^^^^^^

After a trigger on word n the lanes record up to and including word
n + ``POST_COUNT`` + 16. A freeze on the lane pins in cycle a stops the words in
the history stage from cycle a + 2 on. Word n + ``POST_COUNT`` + 17 reaches the
lane pins in cycle n + ``POST_COUNT`` + 18 and its history stage twelve cycles
later, in cycle n + ``POST_COUNT`` + 30. The top therefore drives ``frz_freeze``
so that it is on all eight lanes' pins in cycle n + ``POST_COUNT`` + 28.

The fixed 16 words cover the top's own latency. The violation of word n is on
the lane pins in cycle n + 14, so with ``POST_COUNT`` = 0 the merge, the freeze
decision and the equal-depth register path to the eight lanes have 14 cycles.
A FORCE uses the cycle in which its header is accepted as n.

The ring keeps the trigger word only while ``POST_COUNT`` + 16 is below 512, and
the log while it is below 256. Keep ``POST_COUNT`` at 495 or less to find the
trigger word in the ring, and at 239 or less to find it in the log.

Arm timing
^^^^^^^^^^

ARM waits until every earlier READ and UNLOAD has sent its last word and every
earlier WRITE has reached the lanes. It then drives ``frz_arm`` to all eight
lanes in one cycle, at most 32 cycles after its header was accepted. An arm on
the lane pins in cycle a applies to the words in the history stage from cycle
a + 2 on, which are the words that were on the lane's sample pins from cycle
a - 10 on.

Each lane qualifies its violation with the same armed state that enables its
history write. A violation is therefore reported only for a recorded word, and
a violation that is in flight when the arm takes effect is neither recorded nor
reported.

Floorplan
---------

Lane
^^^^

The lane is a 2:1 rectangle. Its size follows from the planned cell count and
the 53% utilization target, where utilization counts standard cells and macros
over the core:

=============================================== ==============
Item                                            Area
=============================================== ==============
Standard cells, 28,000 x 0.14 um2 (planned)     3,920 um2
History SRAMs, 2 x 16.72 x 84 um                2,809 um2
NCO log SRAM, 16.72 x 42 um                     702 um2
Total                                           7,431 um2
Core at 53%, 7,431 / 0.53                       14,021 um2
Outline, 168 x 84 um                            14,112 um2
=============================================== ==============

At 168 x 84 um the utilization is 52.7%. The final core is set from the trial
placement so that cells and macros fill 53% of it. That gave a core of
168.912 x 84.780 um inside a 1.08 um margin, and a die of 171.072 x 86.940 um
(14,873 um2). The outline is frozen at these numbers with the RTL, so that a
change to synthesis can no longer move it.

The two history SRAMs form one block against the west edge. Both stand
unrotated, 16.72 um wide and 84 um tall, so the pair spans the lane's height.
Macro A is mirrored (MY) against the west edge with its pins facing east, macro
B stands R0 east of it with its pins facing west, and a 12 um channel lies
between them. The block is 45.44 x 84 um (16.72 + 12 + 16.72). The shared write
data crosses the channel straight from pin to pin, the read multiplexer and read
registers sit in the channel, and the rest of the lane reaches the channel over
B on M5 and M6, because the macros block only M1 to M4.

The first floorplan rotated the pair (R270, 84 x 46 um along the south edge).
Detailed routing then found no access to ``rd_out[0]`` of any rotated macro:
that pin is a 24 nm square at the macro's corner beside the end of a VSS stripe
on M4, and once rotated it can only be reached by a via from M5, whose enclosure
cannot clear the stripe. Unrotated, every pin is reached along M4.

=============================== ===============================================
Item                            Place
=============================== ===============================================
Pins                            north edge, M5
History SRAM pair               west edge, 45.44 x 84 um, pins into the channel
NCO log                         south edge east of the pair, MY, pins east
Front end                       north band under the sample pins
Detectors, loop filter, NCO     centre to east, between the front end and the
                                NCO log
Limit tester, record former     east of the pair's channel, beside the SRAMs,
                                under a density screen
Routing                         M1 to M6
=============================== ===============================================

The lane has 357 pins on the 168 um north edge, which offers 3,500 M5 tracks at
0.048 um pitch.

=================================== ======= ==================================
Group                               Pins    Place on the north edge
=================================== ======= ==================================
``rdo_*``                           133     west, over the SRAM pair
``clk``, ``rst_n``, ``cfg_*``,      95      middle, ``clk`` at the centre
``vio_*``, ``frz_*``, scan
``smp_data``, ``smp_valid``         129     east, over the front end
=================================== ======= ==================================

The limit tester area keeps a partial placement blockage as a density screen,
so that the late change finds room beside the history SRAMs, where placement is
densest. The change needs at most 2% of 28,000 instances, or 560 cells of about
0.14 um2, so the screen must leave at least 80 um2 free in that area.

Lane power uses M1 and M2 rails along the rows, vertical M5 straps and
horizontal M6 straps. The M6 straps are the lane's power pins. The SRAMs' M4
supply stripes (0.768 um pitch) run horizontally in the unrotated macros, so
the vertical M5 straps of one macro grid cross every stripe, with their offset
chosen to keep the vias clear of the pin edges. A query script checks that every
SRAM has vias on both VDD and VSS.

Top
^^^

The top holds two rows of four lanes facing a central spine that carries the
top logic. The south row is placed R0 with its pins north, and the north row MX
with its pins south. Column c (c = 0..3, west to east) holds ch(2c) in the south
row and ch(2c+1) in the north row.

================================================= =====================
Dimension                                         um
================================================= =====================
Width, 6 + 4 x 168 + 3 x 12 + 6                   720
Height, 6 + 84 + 26 + 84 + 6                      206
Aspect ratio 720 / 206                            3.50 : 1
================================================= =====================

With the lane as built, 171.072 x 86.940 um, and columns stepped on the
0.432 um grid that the site and the M5 pitch share, the column pitch is
182.736 um, the plain channels are 11.664 um wide, the spine is 26.340 um and
the die is 731.376 x 212.220 um (155,212 um2, 3.45:1). The outline is frozen
at these numbers with the RTL. The figures below are the plan's.

The lanes sit with their lower-left corners at x = 6, 186, 366 and 546 um, at
y = 6 um in the south row and y = 116 um in the north row. The spine runs from
y = 90 to 116 um. The three plain channels between columns are 12 um wide, and
the centre one runs from x = 354 to 366 um.

Every top port is on the south edge, in the de-interleaver's order, channel by
channel with ch0 at the west. Each channel's 129 sample pins lie under its
column, so each bus runs straight north on M7 over the south lane to its
register in the spine. A column's two buses take 258 of the 2,625 M7 tracks
over the lane. The control group (``clk``, ``rst_n``, command, readout,
trigger and scan) has 270 pins, which do not fit the centre channel's 187 M7
tracks. It spans about 60 um centred on that channel (x = 330 to 390 um), and
the wires beyond the channel turn into it in the south margin on M4 and M6.
The list of pins in order is generated by the top's flow
(flow/trig_top/pin_order.txt).

The top routes signals on M2 to M7, and M8 and M9 carry the power mesh. The
lanes' M6 straps run parallel to M8, so vertical M7 straps over the lanes join
them to M8. These straps take about a tenth of the M7 tracks over a lane, which
leaves room for the sample buses. The chip's bumps feed the M9 straps on a
50 um grid for each rail.

Clock tree
----------

The clock enters in the middle of the south edge and runs up the centre channel
to the middle of the spine at x = 360 um. A balanced tree along the spine
branches to x = 180 and 540 um and then to each column's centre at x = 90, 270,
450 and 630 um, where the pins of both lanes of the column face each other
across the spine. Every lane ``clk`` pin is therefore the same wire length from
the root. The same tree drives the spine's flops.

Each lane pin is clocked early by the lane's own insertion delay, so that the
mean arrival at the lane's flops matches the mean arrival at the spine's flops.

==================================================================== ================
Rule                                                                 Limit
==================================================================== ================
Lane mean less the spine mean at SS                                  -62 ps to +31 ps
Spread of one level's flops at FF                                    15 ps
Hold margin at FF on every path between a spine flop and a lane port 20 ps
register
Hold margin kept inside the lane, for flat timing                    6 ps
==================================================================== ================

The first two bounds replace the plan's 10 ps on the lane means and 40 ps
between any two flops, which were tree targets set before the lanes'
insertion delay was known. ``make check-top-clock`` reads them from this
table. They are derived from the port budgets, the hold margins, the
uncertainties and the 5% OCV as follows, with the released databases'
figures (runs clock-rel-1 and budgets-rel-1).

*Lane mean against the spine mean.* The lane budgets (see `Port budgets`_)
count each side of a lane-to-top path from its own level's mean, so they
assume that the two means coincide. A lane whose mean lands later than the
spine's by an offset launches its outputs that much later and captures its
inputs that much later: the top's side of the output paths grows by the
offset, that of the input paths shrinks by it, and the other way round for a
lane that lands early. The offset must therefore fit in the top's headroom of
the split. In the released top, ``u_lane6`` lands 17.7 ps before the spine at
SS, so at no offset the top's worst sides would be 664.2 + 17.7 = 681.9 ps
for outputs and 620.1 - 17.7 = 602.4 ps for inputs, against shares of 715.2
and 668.1 ps: 33.3 ps of headroom for a late lane and 65.7 ps for an early
one. The offset is clock path that the two levels do not share, so setup
sees it derated by 5%: the bounds are 33.3 / 1.05 = 31.7 ps and
65.7 / 1.05 = 62.6 ps, taken as +31 and -62 ps. At FF an offset moves the
hold of the same paths by as much; the top repairs those with their 20 ps
margin, so it costs hold buffers but sets no bound.

*Spread of one level's flops.* A scan hop joins two flops with no logic
between them, and the chains may join any two flops of a level. Such a hop
holds at FF without a buffer while the capturing flop is clocked later than
the launching one by at most the clock-to-QN of ``SDFHx1_ASAP7_75t_L`` at FF,
32.0 ps, less its hold time of 6.0 ps, the hold uncertainty of 8 ps, and the
5% OCV on the clock path that the two flops do not share. For flops on
neighbouring leaves of the register tree that path is the last buffer and its
net, up to 29.4 ps on each side at the 90th percentile at FF, which gives
2.9 ps. The bound is 32.0 - 6.0 - 8.0 - 2.9 = 15.1 ps, taken as 15 ps. A
wider spread is no error, since sign-off times every hop, but each hop across
it needs a hold buffer: it sets the count of the scan class of hold buffers.

The top owns hold on all of the roughly 2,800 paths between a spine flop and a
lane port register, in both directions. At FF such a path needs about 41 ps of
hold against a clock-to-QN of 38 to 44 ps, so the top adds hold buffers there,
and they count in the top's cells. The lane keeps 6 ps beyond its hold
uncertainty because its own tree is driven by the top's clock in flat timing
instead of the ideal source of its block-level SDC.

Budgets
-------

=========================== ========================= =========================
Item                        Lane                      Top
=========================== ========================= =========================
Static IR drop per rail     1% of the supply          2% (the two add to 3%)
SRAM power for IR           1.5 mW per 256x128,       each lane's power from
                            0.8 mW per 256x64         the lane's own run
SLVT share of cells         at most 28%               at most 28%
Cells (planned estimate)    28,000                    15,000, hold buffers
                                                      included
Hold margin inside          6 ps                      none
Routing layers              M1 to M6                  M2 to M7, M8 and M9 power
Utilization                 53%                       plain channels at most
                                                      12 um
=========================== ========================= =========================

As placed, the design has 239,000 cells (8 x 28,000 + 15,000) and 24 SRAMs.
The lane's SRAMs draw 3.8 mW per lane, 30.4 mW over the eight lanes, for the
IR analysis.

Port budgets
------------

Lane
^^^^

Every lane port except ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` is
registered at its pin, and every lane-to-top path ends on a register on the
other side. Each such path is split between the two levels, each side counted
from its own level's mean flop arrival and charged the 28 ps setup
uncertainty. The lane's share is what its registered pins take, plus a
margin of 10 ps, rounded up to a whole percent of the period. The top gets the
rest, as the input or output delay of the lane's SDC. Minimum delays are 0:
the top owns hold on these paths (see `Clock tree`_). The scan ports take 40%,
as they do at the top's pins.

What each side takes was measured at SS on the released databases' extracted
wires, with ``scripts/port_sides.tcl`` and ``scripts/budget_split.py`` (``make
check-budgets``). The lane's side of a port is the period less the SDC's delay
and the port's worst setup slack. The top's side is the rest of the path: the
period less the lane's side and the slack of the whole path at the lane pin,
as the top's sign-off times it against the lane's view. It includes the
lane's clock offset from the spine in the released top (see `Clock tree`_).

========= ========================== =================================== ==== ============= ==============
Direction Lane's side, worst port    Top's side, worst lane pin          Lane SDC delay     Top's headroom
========= ========================== =================================== ==== ============= ==============
Inputs    262.4 ps, ``rdo_pull``     620.1 ps, ``u_lane6/cfg_wdata[10]`` 29%  71%, 668.1 ps 48.0 ps
Outputs   210.9 ps, ``rdo_data[23]`` 664.2 ps, ``u_lane6/rdo_valid``     24%  76%, 715.2 ps 51.0 ps
========= ========================== =================================== ==== ============= ==============

The lane's side of an input is the pin's wire, the input buffer, the hold
buffers that the lane's own repair put there against a minimum delay of 0,
and the register's setup, less that register's clock arrival after the lane's
mean: ``rdo_pull`` passes five hold buffers. The lane's side of an output is
the register's clock arrival after the mean, its clock-to-QN, and the inverter
and output buffer to the pin. The lane after the late change takes 261.9 ps
and 209.1 ps, and the top on it the same as on the closed lane, so one split
serves both.

The first plan split every path evenly, 470.5 ps a side. The lane used under
half of its side, and the top's side of the readout valid path took 664.2 ps:
the top closed on the lane's spare time, which no constraint gave it.

Top
^^^

All budgets count from the mean clock arrival at the registers. Minimum
delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 5 fF.

============== ================ ====== ========== =========== ============
Group          Ports            Share  ``func``   ``shift``   Left inside
============== ================ ====== ========== =========== ============
Samples        ``smp<k>_*``     40%    376 ps     4.0 ns      537 ps
Command link   ``cmd_*``        55%    518 ps     5.5 ns      395 ps
Readout        ``rdo_*``        50%    470 ps     5.0 ns      443 ps
Trigger        ``trg_*``        45%    423 ps     4.5 ns      490 ps
Scan           ``scan_*``       40%    376 ps     4.0 ns      537 ps
============== ================ ====== ========== =========== ============

The last column is the 941 ps period less the budget and the 28 ps setup
uncertainty, which is what the top has for its own wire and logic. A sample
input crosses about 100 um of M7 to its spine register in that time.

Reviewed risks
--------------

The failing cases, severities and covering runs are in the Boracite-TRIG
design review.
This table names where the design answers each one.

===== ============================================== ============================
Id    Risk                                           Answered in
===== ============================================== ============================
R1    fifth crossing at the rated rate               overflow kind, `Arithmetic`_
R2    kind masks in the top pick the wrong edge      kind enables in the lane
R3    stale history after re-arm                     `Memories`_, entry counts
R4    run length from a wrapped phase                UI count, `Arithmetic`_
R5    gated banks miss a synchronous reset           `Clock and clock gating`_
R6    arm and unload collide on the SRAMs            `Arm timing`_
R7    packet cut by reset resumes as a header        command decoder framing
R8    registered ``scan_en`` breaks the chains       `Scan`_
R9    rotated SRAM stripes miss the M5 grid          lane power, per-orientation
                                                     macro grids
R10   top M8 parallel to lane M6                     top power, M7 straps
R11   kit SRAM models OR writes                      own SRAM models
R12   duplicated NCO registers merged                keep attributes, `Pipeline`_
R13   spine-to-lane skew and hold unowned            `Clock tree`_
R14   control group wider than the centre channel    top pins
L1    short pulse gated by its own run               `Late change`_
L2    unmeasured edge loses early and late           `Late change`_
L3    gated slot violations in an overflow word      `Late change`_
L4    first word of N, gated flags in the history    `Late change`_
L5    gate placement and its size                    `Late change`_
===== ============================================== ============================

Late change
-----------

The serial-analysis use needs a violation to count only after a run of at
least N identical bits. N is held in ``RUN_CTRL[3:0]``, a field that was
reserved for it. The field already reads back and is forwarded by the top, so
its flops are in the closed design, and the run length is already in every
record. The change is therefore a gate in the lane's violation select. The
records, the history, the loop and the top are not changed. With N = 0, the
reset value, every flag passes and the lane behaves exactly as the closed
design. The rule itself is given in the Boracite-TRIG interface, section
Limits and records.

Each flag is gated by the run that leads into what it judges. Early and late
judge the edge, so they take the edge's own run. Short and long judge the
pulse that ends at the edge, so they take the run before that pulse, which is
the run of the previous judged edge. A short pulse's own run is 1 or less for
any ``WIDTH_MIN`` of 1 UI or less, and gating it by that run would remove the
short kind for every N of 2 or more. For example, at 4.25 Gb/s with
``WIDTH_MIN`` at 0.8 UI and N = 5, five 0 bits followed by a 1 bit narrowed to
0.75 UI give a short falling edge whose own run is 1. The run before the
pulse is 5, so the edge is reported.

An unknown run is not a short run, so an unmeasured edge passes the gate. The
first edge after a reset, a lost word, a disabled word or an overflow word
keeps its early and late violations, and the edge after it keeps its short and
long ones. Without this rule, an edge 0.15 UI late against a ``LATE_LIMIT`` of
0.094 UI after a lost word would give no trigger at N = 1.

The gate applies in every word, overflow words included. An overflow word
whose slot violations are all gated reports the overflow kind at position
1023 when that kind is enabled, as any overflow word without a slot violation
does, and nothing when it is disabled. N can therefore move a trigger within
its word. In an overflow word, a late edge at position 100 with a run of 2
reports late at 100 for N up to 2. At N = 4 the word reports overflow at 1023
instead, and a lane with an earlier violation in that word then wins the
merge.

N is read by the same select logic as the kind enables, so a write of
``RUN_CTRL`` applies from the same word as a write of the kind enables. The
record's flags in the history stay as measured. A history word can thus show a
flagged slot ahead of the trigger edge whose violation N gated, and the host
finds the trigger edge by its position, as the interface's section Trigger
describes.

Each slot's four flags, masked by the kind enables, feed the kind priority,
the word's found bit and the position select. This logic lies between the
record register and the violation register and ends in the ``DESKEW`` adder.
The gate goes on the masked flags, so a gated slot passes the word's violation
on to the next slot and then to the overflow, as a disabled kind does. Per
slot, the record's 5-bit run field is compared with N in the same cycle. The
saturated field reads 31, which means 31 or more and passes every N up to 15.
The record's unmeasured bit passes the slot whatever its run field holds.
Early and late take the slot's own compare, short and long the compare of the
slot before. For slot 0 a 5-bit register holds the run of the last edge of
the previous word with edges. It is loaded from the record register, takes 31
for an unmeasured edge, and is set to 31 whenever the previous edge is
forgotten (after a reset, a lost word or an overflow word), so that an unknown
run passes.

The gate has about 16 flag branches and about 60 cells, and about 100 with the
slot-0 register. That is under 2% of the lane's 31,114 instances (622) and
well inside the 560 cells that the density screen was sized for. The compare
works on register outputs beside the kind enables, and its result joins the
flags ahead of the kind priority, so it lengthens the path into the
``DESKEW`` adder. The ECO database is timed on that path.

The change is made as an ECO on the closed lane database with outline, pins
and top unchanged, beside the history SRAMs under the density screen, and flat
timing is rerun. The frozen RTL and scripts stay as they are. The RTL and test
changes are patches in eco/. ``make eco-source`` copies the sources into the
build folder and applies every patch there in name order, and the levels
``trig_lane_eco`` and ``trig_top_eco`` sign off against the same limits.

Verification
------------

The verification starts from a bit-exact Python reference model,
model/trig_model.py, which follows the lane processing of the interface
step by step. The case generator tests/gen_cases.py writes stimulus and
expected results into tests/cases/. The self-checking SystemVerilog testbench
drives the top with all eight lanes in place and compares every trigger,
register reply and unload with the model. It is written from the interface,
independently of the RTL.

The testbench has ten runs, within sign-off's limit of 12 runs of 40 seconds
each.

============== ==============================================================
Run            Checks
============== ==============================================================
workload       all eight lanes take a word every cycle of 4.25 Gb/s data with
               jitter and a positive frequency offset (+100 ppm, and +250 to
               +600 ppm in the lanes whose phase and width limits are set where
               the recorded errors and widths straddle them; two lanes have a
               small frequency range, so the integral meets both clamp bounds).
               Every lane's history and NCO log are unloaded. Prints the figure
               ``samples_per_cycle`` (128 at full rate, held by sign-off as
               ``bench_samples_per_cycle``), crossings generated, recorded and
               overflowed, and gives the activity for power
overflow       surplus carry, overflow words, unmeasured edge after overflow
kinds          kind enables, first enabled violating edge, tie rules of the
               merge
runlength      run length across words, saturation at 63 cycles and at 31
hysteresis     edges whose crossing lies before the hysteresis change,
               including the previous word and the fallback
latency        12-cycle loop latency, 13-cycle ``vio_*`` latency, lost words,
               and a second pass in which every lane runs a different NCO
               frequency so the phase detectors' products are checked over
               their bits
reset          8-cycle reset alone and in mid-traffic, a command in the first
               cycle that ``cmd_ready`` is high
link           bad headers, cut packets, payload words after reset, ``DROPPED``
unload         unload ordering, back-pressure on ``rdo_ready``, unload while
               armed
rearm          re-arm with the ring wrapped twice, arm against pending
               unloads, violations in flight at the arm
============== ==============================================================

The bench of the late change adds two runs, which makes 12:

============== ==============================================================
Run            Checks
============== ==============================================================
gate           a short pulse after a run of five at N = 5 and a runt at
               N = 1, the first edge after a lost word at N = 0, 1 and 15,
               and the first word that a ``RUN_CTRL`` write applies to
gate_overflow  an overflow word whose slot violations N gates, with the
               overflow kind enabled and disabled, and a second lane with an
               earlier violation in that word
============== ==============================================================

The installed ``signoff`` command checks each level (``trig_lane``,
``trig_top`` and the two ECO levels). It runs the testbench on the RTL and on
the netlists from random starts, measures coverage and mutants, and proves
equivalence. It times setup and hold in both modes at SS and FF with extracted
parasitics and 5% OCV, and checks port budgets, clock skew at port registers,
slew, capacitance and fanout. It also checks placement, routing, antennas, the
power grid, static IR drop, DRC and LVS.

The project's own scripts cover the rest.

=============================== ===============================================
Check                           What it does
=============================== ===============================================
Scan shift                      shifts a pattern through all 18 chains in the
                                netlist and expects it back, inverted where a
                                chain has odd length
Reset, four-state               Icarus run in which no control output is
                                unknown after an 8-cycle reset
Flat timing                     reads each level's final netlist and
                                parasitics, links the top and times both
                                levels together
Utilization                     cells and macros over the lane core, 53%
Channel widths                  plain channels between lanes at most 12 um
SLVT share                      at most 28% of the cells at each level
Skew and insertion              the clock tree rules of `Clock tree`_
SRAM vias                       every SRAM has vias on VDD and VSS
NCO registers                   the netlist has no merged or duplicated NCO
                                register
Floorplan                       utilization, keep-outs, pin sides, macro
                                orientation, chains and routing layers of the
                                placed design
=============================== ===============================================

None of these runs has been made yet, so this page gives planned and derived
figures only. Measured results will be recorded with the run that made them.
