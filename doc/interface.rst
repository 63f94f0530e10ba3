Boracite-TRIG interface
=======================

Boracite-TRIG watches the eight channels of the acquisition ASIC for serial-data
violations. Each lane recovers the clock of one channel, times every edge against
it, and flags edges that break the early, late or pulse-width limits. The top
decodes configuration packets from the command link, merges the lanes'
violations into one time-stamped trigger and returns register values and
captured history on the readout bus.

This page gives everything that is seen at the ports and in the registers, to
the bit and to the cycle where it matters. A testbench or a model can be written
from it alone. The implementation, floorplan and clocking are in the
specification (Boracite-TRIG specification).

Conventions
-----------

There is one clock, ``clk``, and every signal below is sampled on its rising
edge. "Cycle n" is the clock period in which a value is present on a port. A
value captured at the end of cycle n is present on the next register's output in
cycle n+1. Numbers are unsigned unless they are called signed, in which case they
are two's complement. Positions and times inside a word count in 1/64 of a
sample period.

``EDGE_SLOTS`` (written S below) is the number of edge slots a lane judges per
word. It is a parameter of ``trig_lane`` with default 4, legal from 3 to 4 in this
record format.

Top ports
---------

Every port is on the south edge of the top.

=================== ===== ====== ==================================================
Port                Dir   Width  Function
=================== ===== ====== ==================================================
``clk``             in    1      Clock, 1.0625 GHz in operation, 100 MHz in scan shift
``rst_n``           in    1      Reset, active low, asynchronous assertion
``smp<k>_data``     in    128    Channel k sample word, k = 0..7, sample 0 in bits 7:0
``smp<k>_valid``    in    1      Channel k word valid
``cmd_data``        in    32     Command link word
``cmd_valid``       in    1      Command word valid
``cmd_ready``       out   1      Command word accepted when valid and ready are high
``rdo_data``        out   128    Readout word
``rdo_valid``       out   1      Readout word valid
``rdo_last``        out   1      Last word of a reply
``rdo_tag``         out   6      Reply kind and source, see `Readout`_
``rdo_ready``       in    1      Readout word taken when valid and ready are high
``trg_valid``       out   1      Trigger, one cycle
``trg_lanes``       out   8      Lanes with an enabled violation in the trigger word
``trg_kind``        out   3      Violation kind of the trigger
``trg_time``        out   48     Trigger time stamp
``scan_en``         in    1      Scan enable, 0 in operation
``scan_in``         in    18     Scan chain inputs
``scan_out``        out   18     Scan chain outputs
=================== ===== ====== ==================================================

Sample word k holds sixteen unsigned 8-bit samples. Sample i is in bits
``8*i+7 : 8*i`` and sample 0 is the earliest. A word whose valid is low is a lost
word (see `Lost words`_). Scan chains 2k and 2k+1 belong to lane k, chains 16
and 17 to the top's own registers. ``scan_en`` is held at 0 in operation.

Time base
---------

The top counts cycles in a 48-bit counter. It reads 0 in the first cycle in which
``cmd_ready`` is high after a reset and adds one every cycle after that. The
cycle index of a sample word is the counter value in the cycle in which the word
is on the ``smp<k>`` ports. Time stamps count ``1024 * index + position``, where
position is in 1/64 sample relative to sample 0 of the word with that index.

Reset
-----

``rst_n`` low for at least 8 cycles of a running clock resets the whole design.
Shorter pulses are not allowed. The assertion may be asynchronous. The top
synchronises the release in two flip-flops and passes the reset to the lanes
through a register tree of equal depth, so the assertion is synchronised too.
From the sixth cycle in which ``rst_n`` is low, and until every lane has left
reset, ``cmd_ready``, ``rdo_valid`` and ``trg_valid`` are low. A transfer in the
first five cycles completes at the port but is lost with the reset. After reset:

* every lane register is 0, the lanes are not armed, their entry counts are 0;
* the top registers hold the values in `Top registers`_;
* the command decoder looks for a header, and a packet that was in flight at the
  reset is lost (its remaining words are dropped and counted);
* the readout queue is empty, and samples arriving during reset are discarded.

The first command word can be accepted in the first cycle in which
``cmd_ready`` is high. There is one clock domain, so this reset is the only one.

Command link
------------

The link carries packets of 32-bit words. A word is transferred in a cycle in
which ``cmd_valid`` and ``cmd_ready`` are both high. Bit 31 is set in headers
and clear in payload words, so a payload word can never be taken for a header.

Header word:

======== ============ =========================================================
Bits     Field        Meaning
======== ============ =========================================================
31       ``marker``   1
30:28    ``opcode``   0 WRITE, 1 READ, 2 ARM, 3 FORCE, 4 UNLOAD, 5 to 7 invalid
27:24    ``target``   0 to 7 lane, 8 every lane (WRITE only), 15 top, others invalid
23:20    ``address``  register address
19       ``memory``   UNLOAD: 0 history ring, 1 NCO log
18:8     ``zero``     must be 0
7:1      ``check``    fixed pattern ``7'b1011010``
0        ``parity``   makes the number of ones in bits 31:0 even
======== ============ =========================================================

Payload word: bit 31 is 0, bits 15:0 carry data, and bits 30:16 must be 0. A
payload word with any of bits 30:16 set is dropped together with its packet.
Fields that an opcode does not use are ignored: the memory bit except in UNLOAD,
the address in ARM, FORCE and UNLOAD, and the target in ARM and FORCE.

================== ======== ===================================================
Opcode             Payload  Action
================== ======== ===================================================
WRITE              2 words  writes register ``address`` of ``target``. The first
                            payload word carries bits 15:0, the second bits 31:16
READ               none     queues a READ reply (one readout word)
ARM                none     clears the trigger, resets the lanes' entry counts
                            and starts recording in every lane
FORCE              none     gives a trigger of kind 0 if armed and not yet triggered
UNLOAD             none     queues an unload of lane ``target``'s memory
================== ======== ===================================================

A header is valid when its marker, check and parity are right, its opcode is 0
to 4, its ``zero`` field is 0, and its target is allowed for the opcode (lanes
0 to 7 and 15 for READ, 0 to 8 and 15 for WRITE, 0 to 7 for UNLOAD, any for ARM and
FORCE). A write to a read-only top register is a valid no-op.

Framing rules:

* The decoder expects a header after reset, after a complete packet and after a
  dropped word.
* A word that arrives while a header is expected and is not a valid header is
  dropped. Payload words that follow it are dropped too, until a valid header.
* A header that arrives while a payload word is expected ends the cut packet,
  which is dropped whole, and is itself decoded as a header.
* Every dropped word, including the words of a cut packet, adds one to the top
  register ``DROPPED``, which saturates at 65535.

Commands execute in link order. READ and UNLOAD replies leave the readout bus in
the order of their headers. ARM waits until every earlier READ and UNLOAD has
sent its last readout word and every earlier WRITE has reached the lanes. A
FORCE triggers and freezes from its header at once, and only the link waits
behind it until those earlier replies are out. ``cmd_ready`` is low while a
command waits.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory or port. Where it says the order is free, a testbench must accept either.

=========================================== ======================================================
Case                                        Outcome
=========================================== ======================================================
ARM after an UNLOAD whose words wait on     ARM waits, with ``cmd_ready`` low, until the unload's
``rdo_ready``                               last word has been taken. Nothing is lost.
UNLOAD while armed                          One error word. The memories are not touched.
UNLOAD after a trigger, near its freeze     With stamp the capture's freeze stamp, an UNLOAD
                                            accepted in cycle stamp + 16 or later returns the
                                            capture. One accepted earlier gets the error word
                                            when no earlier reply is pending.
UNLOAD after an UNLOAD or READ              Replies leave in command order. ``cmd_ready`` may be
                                            low while the earlier reply is pending.
WRITE while an unload is pending            Executed in link order. It does not change the unload,
                                            which reads the memories, not the registers.
WRITE and READ of one register              Link order: a READ after a WRITE returns the new value.
A violation while frozen or triggered       No trigger until the next ARM.
ARM with a trigger still in flight          With h the cycle of the ARM's header and no earlier
                                            reply pending, no trigger of the earlier capture
                                            comes out from cycle h + 4 on.
WRITE of ``POST_COUNT`` during a capture    ``POST_COUNT`` is read in the cycle in which
                                            ``trg_valid`` is high, from the last WRITE whose
                                            second payload word was accepted at least three
                                            cycles earlier. A later WRITE applies to the next
                                            capture.
WRITE of ``LANE_MASK`` during a capture     A WRITE whose second payload word is accepted in
                                            cycle t masks the words from cycle index t - 11 on.
FORCE and a violation in one word           The trigger is taken in cycle-index order. A violation
                                            of the FORCE's own cycle index wins.
Two lanes violating in one word             One trigger. ``trg_lanes`` has both, kind and time come
                                            from the smallest position, then the lowest lane.
``rdo_ready`` held low                      The reply waits. The lanes' pulls stop when the output
                                            buffer is full. Samples, triggers and recording go on.
Overflow word                               Kind 5 only when no edge of the word violates after
                                            the gate by N. The first edge after it is unmeasured.
A sample word during reset                  Discarded.
=========================================== ======================================================

Readout
-------

A readout word is transferred in a cycle in which ``rdo_valid`` and
``rdo_ready`` are both high. A word stays on the ``rdo_*`` outputs unchanged
until it is taken. ``rdo_ready`` may stay low for any time. Nothing is lost
while it is low, and every reply's words are sent in order, back to back when
``rdo_ready`` allows.

``rdo_tag``:

===== =========================================================================
Bits  Meaning
===== =========================================================================
5:4   0 register reply, 1 unload header, 2 unload entry, 3 error word
3     1 when the source is the top (register reply only)
2:0   lane, 0 when the source is the top
===== =========================================================================

A register reply is one word with the register value in bits 31:0 and zero
above, with ``rdo_last`` high. A READ with target 8 is invalid.

An unload reply is a header word followed by the entries recorded since the
last ARM, oldest first. ``rdo_last`` is high on the final word (on the header
when there are no entries). The header word:

========= ====================================================================
Bits      Field
========= ====================================================================
127:80    cycle index of the newest entry (the freeze stamp)
79:19     0
18:16     lane
15:13     0
12        memory, 0 history ring, 1 NCO log
11:10     0
9:0       valid entries: at most 512 for the history ring, 256 for the NCO log
========= ====================================================================

An UNLOAD while the lanes are armed is answered by one error word: tag 3, the
lane in ``rdo_tag[2:0]``, data 0, ``rdo_last`` high. The lane's memories are not
touched. An UNLOAD after a reset and before any ARM returns a header with 0
entries and stamp 0.

History ring entries carry the 128-bit history word of the section
`History word`_. NCO log entries carry ``{frequency, phase}``: bits 63:32 hold
the NCO frequency and bits 31:0 the NCO phase fraction used for that word (see
`Phase detector`_), and bits 127:64 are 0. Entry j of either memory (j = 0 the
oldest) belongs to the word with cycle index ``stamp - (count - 1 - j)``.

Trigger
-------

While the top is armed and has not triggered, the first cycle index with an
enabled violation in some lane of the lane mask (top register ``LANE_MASK``)
gives one trigger. ``trg_valid`` is high for one cycle, and in that cycle:

* ``trg_lanes`` has bit k set for every masked lane k with a violation in that
  word;
* ``trg_kind`` and ``trg_time`` come from the violation with the smallest
  position among them, and from the lowest lane where positions are equal;
* ``trg_time`` is ``1024 * index + position`` (position signed, so a negative
  position subtracts).

FORCE while armed and not triggered gives a trigger of kind 0 with
``trg_lanes`` 0 and a time stamp of 1024 times the cycle index of the cycle in
which the FORCE header is accepted. Once triggered, later violations and FORCE
commands give no trigger until the next ARM. A violation is reported only for a
word recorded since the ARM (see `Arm and freeze`_), so a trigger's word is
always recorded. It is still in the history ring when ``POST_COUNT`` is at most
495, and in the NCO log when it is at most 239.

The history keeps each edge's flags as measured, before the kind enables and
the gate by N, so the trigger word's entry can show a flagged slot ahead of the
edge that triggered. You therefore find that edge by its position. For a
trigger of kind 1 to 4, the trigger word has cycle index
``n = stamp - POST_COUNT - 16``, with the freeze stamp of the unload header.
The lanes of ``trg_lanes`` each violated in that word, and in the entry of one
of them the trigger's edge is the slot whose signed position p equals
``trg_time - 1024 * n - DESKEW``, with that lane's ``DESKEW``. The difference
is taken whole, without slicing bits, and lies in -1024 to 1023 for a slot. A
trigger of kind 5 has position ``1023 + DESKEW`` and no slot.

After a trigger with index n (for FORCE, the header's cycle), the lanes record up
to and including the word with cycle index ``n + POST_COUNT + 16`` and then
freeze, all in the same cycle. The top is then not armed. An ARM before the
freeze cancels it and starts a new capture. ``trg_valid`` occurs
at most 40 cycles after the word at the ports.

Violation kinds (``trg_kind`` and the lanes' ``vio_kind``):

====== ================================================================
Code   Kind
====== ================================================================
0      forced
1      early: phase error below minus ``EARLY_LIMIT``
2      late: phase error above ``LATE_LIMIT``
3      short: pulse width below ``WIDTH_MIN``
4      long: pulse width above ``WIDTH_MAX``
5      overflow: more crossings than the word's slots and carry can hold
====== ================================================================

Arm and freeze
--------------

ARM takes effect in all eight lanes in one cycle, at most 32 cycles after the
header is accepted when no earlier READ or UNLOAD is pending. From that cycle,
each lane records every word that reaches its history stage, counts its entries
(saturating at 512 for the ring and 256 for the log) and may report violations.
A word judged before the ARM took effect is neither recorded nor reported. The
freeze after a trigger stops recording and reporting in every lane.

Top registers
-------------

Target 15. A register address that is not listed reads 0 and ignores writes.

======= ============== ===== ======================================================
Address Name           Reset Content
======= ============== ===== ======================================================
0       ``ID``         see   bits 31:8 ``24'hB07A1C``, bits 7:4 0, bits 3:0 S (read-only)
1       ``LANE_MASK``  0xFF  bits 7:0, lanes that may trigger
2       ``POST_COUNT`` 0     bits 15:0, words recorded after the trigger
3       ``STATUS``     0     bit 0 armed, bit 1 triggered (read-only)
4       ``DROPPED``    0     bits 15:0, dropped link words (read-only, saturating)
5       ``TRIG_LOW``   0     bits 31:0 of the last trigger's time stamp (read-only)
6       ``TRIG_HIGH``  0     bits 15:0 time stamp bits 47:32, 18:16 kind and 31:24
                             lanes of the last trigger (read-only)
======= ============== ===== ======================================================

Unlisted bits read 0. ARM clears ``STATUS.triggered``. Writing any value to
``DROPPED`` clears it.

Lane registers
--------------

Targets 0 to 7, and 8 for a write to every lane. Each lane has 16 registers of
32 bits, and every bit of every register is stored and reads back as written,
reserved fields included. All reset to 0.

======= ================ ======== ==================================================
Address Name             Bits     Field
======= ================ ======== ==================================================
0       ``CTRL``         0        ``enable``: 0 makes every word a lost word
\                        1        ``loop_enable``: apply the loop filter's corrections
\                        2        ``loop_hold``: hold the NCO at ``NCO_PHASE``, clear
                                  the integral
\                        8:4      kind enables: early, late, short, long, overflow
0       \                31:9     reserved
1       ``LEVELS``       7:0      threshold T
\                        15:8     high level H
\                        23:16    low level L
\                        31:24    reserved
2       ``NCO_FREQ``     31:0     nominal frequency F0, UI per sample times 2^32
3       ``NCO_PHASE``    31:0     phase fraction loaded while ``loop_hold`` is set
4       ``LOOP_GAIN``    4:0      proportional shift KP
\                        12:8     integral shift KI
\                        31:13    reserved
5       ``FREQ_RANGE``   31:0     integral limit R (unsigned)
6       ``PHASE_LIMIT``  15:0     ``EARLY_LIMIT``, unsigned, 2^-16 UI
\                        31:16    ``LATE_LIMIT``, unsigned, 2^-16 UI
7       ``WIDTH_LIMIT``  15:0     ``WIDTH_MIN``, 1/64 sample
\                        31:16    ``WIDTH_MAX``, 1/64 sample
8       ``RUN_CTRL``     3:0      minimum run length N, in bits
\                        31:4     reserved
9       ``DESKEW``       10:0     signed offset added to the violation position
\                        31:11    reserved
10-15   ``SCRATCH0-5``   31:0     stored for software
======= ================ ======== ==================================================

A WRITE whose second payload word is accepted in cycle t is on the lanes'
``cfg_*`` pins in cycle t + 4, and the word with cycle index i is on the lanes'
sample pins in cycle i + 1. The first word that each field applies to then
follows from the table in `Lane ports`_ with x = t + 4 and c = i + 1. The kind
enables and N, for example, apply from the word with cycle index t - 5. The host
writes the configuration before ARM, and the link's ordering makes that safe.

Lane processing
---------------

This section defines, for one lane, what is recorded for each word and which
violation it reports. The reference model (``model/trig_model.py``) follows it
step by step. A word is valid when its ``smp<k>_valid`` was high and ``CTRL.enable``
is set in the lane when the word enters it.

Levels and hysteresis
^^^^^^^^^^^^^^^^^^^^^

The lane keeps a hysteresis state q (0 low, 1 high), 0 after reset. For each
sample s[i] of a valid word, in order:

* ``set = s[i] >= H``, ``clear = s[i] <= L``;
* q becomes 1 if set, else 0 if clear, else keeps its value.

A rising event is at sample i when q goes from 0 to 1 there, a falling event when
it goes from 1 to 0. A lost word leaves q unchanged.

Threshold crossings
^^^^^^^^^^^^^^^^^^^

With s[-1] the last sample of the previous valid word, sample i of a valid word
has an up crossing when ``s[i-1] < T <= s[i]`` and a down crossing when
``s[i-1] >= T > s[i]``. Sample 0 has no crossing in the first valid word after
a reset or after a lost word.

An event's edge lies at the last crossing of its direction at or before the
event's sample. Its crossing index k is that sample's index relative to sample 0
of the event's word. It is negative when the crossing is in an earlier word: a
crossing at sample i of the previous valid word has k = i - 16. A crossing two or
more words back, or none since reset or a lost word, gives k = -32 and the pair
``a = b = T`` with the interpolated fraction set to 0.

Interpolation
^^^^^^^^^^^^^

For a crossing between a = s[k-1] and b = s[k] the edge lies where the
straight line between them crosses T - 1/2:

* up: ``m = 2*(T - a) - 1``, ``d = b - a``;
* down: ``m = 2*(a - T) + 1``, ``d = a - b``;
* fraction ``q = floor(32 * m / d)``, between 0 and 63;
* position ``p = 64 * (k - 1) + q``, clamped to at least -1024.

p is an 11-bit signed position in 1/64 sample relative to sample 0 of the word
in which the edge is judged.

Slots, carry and overflow
^^^^^^^^^^^^^^^^^^^^^^^^^

Each valid word is judged in S slots, filled in time order:

1. the edge carried from the previous word, if there is one;
2. the word's own events, in sample order.

If one edge is left over, it is carried into slot 0 of the next word, with its
crossing index reduced by 16 (so its position is relative to the next word). If
two or more are left over, none is carried, they are all dropped and the word is
an overflow word. A lost word drops a carried edge and clears the carry. A word
with no events and no carried edge has no edges.

Phase detector
^^^^^^^^^^^^^^

The NCO holds a 40-bit phase P (8-bit whole UI count in bits 39:32 and a fraction
in bits 31:0) and a 32-bit frequency F in UI per sample times 2^32. P_w and F_w
are the values in the cycle in which word w is at the lane's sample pins. For each
edge with position p (11-bit signed):

* ``D = (p * F_w) >>> 6`` (signed 43-bit product, arithmetic shift), sign-extended;
* edge phase ``E = (P_w + D) mod 2^40``;
* phase error ``e = E[31:0]`` as a signed 32-bit value, positive when the edge is late;
* UI index ``u = (E + 2^31)[39:32]``, 8 bits;
* ``e16 = e[31:16]`` (signed 16 bits).

Loop filter and NCO
^^^^^^^^^^^^^^^^^^^

For word w, ``esum`` is the sum of ``e16`` over the word's judged edges, an
18-bit signed value (0 for a word with none, and for lost words). Its weight in
2^-32 UI is ``G = esum * 2^16``, a 34-bit signed value. Then, with KP and KI
from ``LOOP_GAIN``:

* ``prop = G >>> KP`` and ``integ = G >>> KI`` (arithmetic shifts of the 34-bit
  value, sign-extended where they are used);
* when ``loop_enable`` is set, the integral I becomes ``I - integ``, computed
  without wrap and clamped to the range from -R to R, where R is ``FREQ_RANGE``
  limited to 2^31 - 1. I is a 32-bit signed register, 0 after reset;
* the NCO phase becomes ``P + 16*F - prop`` (mod 2^40), and ``P + 16*F`` when
  ``loop_enable`` is clear. P is 0 after reset;
* while ``loop_hold`` is set, P becomes ``{8'h00, NCO_PHASE}`` and I becomes 0.

F is not a register of its own. In every cycle c, ``F = (F0 + I) mod 2^32``
with the I of that cycle and the ``NCO_FREQ`` that applies to word c (see `Lane
ports`_). P and I update together at the end of each cycle, so the log's pairs
(P_w, F_w) obey ``P_(w+1) = P_w + 16*F_w - prop`` and ``F_(w+1) = F_w - integ``
(unless the clamp or a change of ``NCO_FREQ`` acts), with the corrections of
word w - 11.

Loop latency: the correction from word w, which was at the lane's sample pins in
cycle c, changes the NCO phase that is present in cycle c + 12 and no earlier one.
So P_(w+12) is the first phase that includes the correction of word w. The NCO
adds one correction each cycle, from the word twelve cycles earlier.

Limits and records
^^^^^^^^^^^^^^^^^^

Each edge is judged against the previous judged edge, which may lie in an
earlier word:

* width ``W = p - p_prev``, where ``p_prev`` is the previous edge's position
  re-expressed relative to this word (minus 1024 per word between them),
  saturated to 0 to 65535;
* run length ``r = (u - u_prev) mod 256``; when the previous edge is 63 or more
  cycles back, r saturates;
* the record keeps ``min(r, 31)``, and 31 means 31 or more bits. A saturated r
  also counts as 31 wherever it is compared.

The 63-cycle rule keeps the 8-bit UI count from wrapping while F is at most
2^30 (four UI a word, 4.25 Gb/s). Faster data is outside the lane's range, and
so is data with more than S edges a word on average, such as a clock pattern
faster than S x 1.0625 Gb/s, which gives overflow words.

An edge is unmeasured when it is the first edge after a reset, after a lost word
or after an overflow word. It has no width or run length: W and r are 0, and it
is never short or long. Violation flags:

* early: ``e16 < -EARLY_LIMIT``;
* late: ``e16 > LATE_LIMIT``;
* short: measured and ``W < WIDTH_MIN``;
* long: measured and ``W > WIDTH_MAX``.

The record keeps these flags as measured. Where the lane selects its violation,
the minimum run length N gates each flag by a run, and the flag passes when
that run is at least N or unknown:

* early and late by the edge's own r;
* short and long by the run before the pulse, which is the r of the previous
  judged edge (for the first edge of a word, the last edge of the previous
  word with edges).

The run of an unmeasured edge is unknown, although its record holds 0. With
N = 0 every flag passes.

History word
^^^^^^^^^^^^

Each word gives one 128-bit history word, slot j in bits ``32*j+31 : 32*j``.
Slots after the last edge hold 0. In a lost word every slot holds the status 2
with all other fields 0.

====== ============= ============================================================
Bits   Field         Meaning
====== ============= ============================================================
10:0   position      p, signed, 1/64 sample
11     polarity      1 rising, 0 falling
13:12  status        0 empty, 1 edge, 2 lost word, 3 edge of an overflow word
21:14  error         ``e[31:24]``, signed, 1/256 UI
22     early
23     late
24     short
25     long
26     unmeasured
31:27  run           ``min(r, 31)``
====== ============= ============================================================

With S = 3, bits 127:96 hold 0.

Lane violation
^^^^^^^^^^^^^^

An edge violates when one of its flags is set, passes the gate by N and has its
kind enabled in ``CTRL``. The word's violation is its first violating edge in
slot order, with the lowest kind code among that edge's passing enabled flags,
and position ``p + DESKEW``, a 12-bit signed sum that does not wrap. When no
edge violates, an overflow word with the overflow kind enabled reports kind 5 at
position ``1023 + DESKEW``, also 12-bit signed. This includes an overflow word
whose flagged edges are all gated by N. Only a word recorded since the ARM
reports a violation.

Lost words
^^^^^^^^^^

A lost word (valid low, or the lane disabled) is lost time. The NCO advances by
16*F with no correction, the history records a lost-word entry, a carried edge
is dropped, and the next edge is unmeasured.

Lane ports
----------

The lane, ``trig_lane``, has all of its pins on its north edge. Every port is
registered inside the lane next to its pin, except ``clk``, ``scan_en``,
``scan_in`` and ``scan_out``.

================= ===== ====== ===========================================================
Port              Dir   Width  Function
================= ===== ====== ===========================================================
``clk``           in    1      Clock
``rst_n``         in    1      Synchronous reset, active low
``smp_data``      in    128    Sample word
``smp_valid``     in    1      Sample word valid
``cfg_valid``     in    1      Register access
``cfg_write``     in    1      1 write, 0 read
``cfg_addr``      in    4      Register address
``cfg_wdata``     in    32     Write data
``cfg_rvalid``    out   1      Read data valid
``cfg_rdata``     out   32     Read data
``vio_valid``     out   1      The word has a violation
``vio_kind``      out   3      Kind code
``vio_pos``       out   12     Position, signed, with ``DESKEW`` added, -2048 to 2046
``frz_arm``       in    1      Arm: reset the entry counts and start recording
``frz_freeze``    in    1      Freeze: stop recording
``rdo_start``     in    1      Start an unload
``rdo_mem``       in    1      Memory of the unload, 0 history ring, 1 NCO log
``rdo_pull``      in    1      Return the next word of the unload
``rdo_valid``     out   1      Unload word valid
``rdo_last``      out   1      Last word of the unload
``rdo_data``      out   128    Unload word
``scan_en``       in    1      Scan enable
``scan_in``       in    2      Scan chain inputs
``scan_out``      out   2      Scan chain outputs
================= ===== ====== ===========================================================

Lane timing, counted from the cycle in which a value is on the lane's input pins:

=============================================== ===========
Event                                           Cycles
=============================================== ===========
word at ``smp_data`` to its ``vio_*``           13
word at ``smp_data`` to its NCO correction      12
``cfg_valid`` read to ``cfg_rvalid``            3
``rdo_pull`` to ``rdo_valid``                   5
``rst_n`` low to every lane output idle         2
``rst_n`` low, shortest pulse                   5
=============================================== ===========

A read returns the register value as it stands after any write accepted in an
earlier cycle. A write on the ``cfg_*`` pins in cycle x applies from the word
that is on ``smp_data`` in cycle c:

===================================================================== ==========
Field                                                                 First word
===================================================================== ==========
``CTRL.enable``, ``LEVELS``                                           c = x + 1
``NCO_FREQ``, ``NCO_PHASE``, ``CTRL.loop_enable``, ``CTRL.loop_hold`` c = x + 2
``FREQ_RANGE``                                                        c = x + 4
``PHASE_LIMIT``, ``WIDTH_LIMIT``, ``LOOP_GAIN.KI``                    c = x - 7
Kind enables in ``CTRL``, ``RUN_CTRL``, ``LOOP_GAIN.KP``, ``DESKEW``  c = x - 8
===================================================================== ==========

An NCO field applies to word c when it acts on F_c or on the NCO update at the
end of cycle c, and a loop gain when it scales the correction from word c.
Around a ``LEVELS`` write, word x finds its crossings with the old T and
interpolates them with the new one, and word x + 1 compares sample 15 of word x
with the old T when it looks for a crossing at its sample 0.

A word that is on ``smp_data`` in cycle c is in the lane's history stage in
cycle c + 12. An arm or freeze on the lane's pins in cycle a applies to the
words in the history stage from cycle a + 2 on, so the word is recorded when the
last ``frz_arm`` or ``frz_freeze`` on the pins up to cycle c + 10 was an arm.
``vio_valid`` for a word is high only if the word is recorded. An arm soon
after a reset records the words that were on ``smp_data`` during the reset, or
in the pipeline when it came, as lost-word entries, each with the P and F of
its own cycle in the NCO log, which may date from before the reset.

An unload starts with ``rdo_start``, which may come from the cycle after
``frz_freeze``. Each ``rdo_pull`` then returns one word: first a lane header
with the entry count in bits 9:0, the memory in bit 12 and all other bits 0,
then the entries oldest first, ``rdo_last`` on the final one. A pull after the
last word returns nothing. ``frz_arm`` in cycle a ends an unload. A pull up to
cycle a - 2 still returns the word that is due, and a later pull returns
nothing. The top never pulls more than its free readout buffer space.

These inputs are not allowed, and the top never drives them: ``frz_arm`` and
``frz_freeze`` in one cycle, ``rdo_start`` from a ``frz_arm`` up to its
``frz_freeze``, and ``rdo_pull`` in the cycle of ``rdo_start``.
