Boracite-TRIG design review
===========================

Each row below is a concrete case in which the design, as first planned,
fails. The rows give the case, its severity, the fix that is now part of the
specification and of the interface (Boracite-TRIG specification, Boracite-TRIG
interface), and the run or
check that covers it. No target was relaxed to close a row. Rows R1 to R15
concern the architecture, the floorplan and the budgets. Rows S1 to S6 concern
the detail of the lane processing and the command link. Rows L1 to L5 concern
the late change, the minimum run length N.

The status column says which covering runs have been made and what they gave.
The bench runs named there passed on the RTL in the sign-off command's bench
check (record runs/bench-rtl.rst). Gate-level runs, layout checks and flat
timing are marked where they have not been run yet.
The late change's rows are fixed in the change, and their runs belong to the
late change's bench and its ECO database.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 34 14 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 4.25 Gb/s a word spans exactly 4 UI. Edges near samples 0, 4, 8 and
       12 plus a next edge 0.1 sample early give five crossings, about every
       2,500 words at +100 ppm. The fifth edge was lost silently, and the next
       edge's width and run length were taken from the wrong edge.
     - serious
     - Overflow is a violation kind and is flagged in the history word. The
       first edge after an overflow word is unmeasured. With the carry of S1,
       only data with more than four edges a word on average overflows, such
       as a clock pattern above 4.25 Gb/s (about every 2,500 words at 100 ppm
       with jitter).
     - bench runs overflow and workload
     - passes on the RTL
   * - R2
     - With only the width kind enabled, a word with an early violation at
       position 64 and a width violation at 900 reported position 64, so the
       time stamp pointed 13 samples early at the wrong edge.
     - serious
     - The kind enables are lane registers. The lane reports its first enabled
       violating edge, and the top keeps only the lane mask.
     - kinds
     - passes on the RTL
   * - R3
     - After a re-arm with a violation at cycle 40 and a post-trigger count of
       100, the ring held about 150 new words behind about 362 from the
       previous capture, with nothing to tell them apart.
     - serious
     - Each memory counts the entries written since the arm. An unload starts
       with a header (lane, memory, entries, freeze stamp) and returns only
       those entries.
     - rearm
     - passes on the RTL
   * - R4
     - Edges 19.5 samples apart (4.9 UI) give a phase difference near 0 modulo
       one UI, so no run length can be found, and adding it later would break
       the 2% bound of the late change.
     - minor
     - The NCO keeps an 8-bit whole UI count, every detector gives its edge's
       UI index, and every record carries the run length.
     - runlength
     - passes on the RTL
   * - R5
     - From a random start, a register bank behind a clock gate opened only by
       its write strobe gets no clock edge during reset and keeps its state. A
       gated readout stage could hold ``rdo_valid`` high through reset.
     - serious
     - The clock gate wrapper's enable is the gate's enable OR the reset. The
       minimum reset length covers the synchroniser, the reset tree, the lane
       pin register and the gate's latch.
     - reset, and the sign-off gate-level runs from random starts
     - passes on the RTL and in the lane's gate-level runs from random starts (lane sign-off run)
   * - R6
     - UNLOAD of lane 3 followed by ARM with ``rdo_ready`` low: the lane starts
       writing every cycle while pulls are still due, so single-port reads
       return wrong words or writes are lost. An UNLOAD of an armed lane
       blocked every later register read.
     - serious
     - ARM waits until every earlier unload has sent its last word. An
       UNLOAD of an armed lane is answered by one error word.
     - unload
     - passes on the RTL
   * - R7
     - A reset after the header of a two-word write: the sender's held payload
       word was decoded as a header, possibly an unload, arm or broadcast
       write. An unknown opcode lost the framing in the same way.
     - minor
     - Headers carry a fixed check pattern and even parity. After a reset or a
       bad header the decoder drops and counts words until a valid header. A
       packet in flight at reset is lost.
     - link
     - passes on the RTL
   * - R8
     - A ``scan_en`` registered at the lane pin breaks every chain, because
       that flop itself shifts.
     - minor
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered
       at the pin. ``scan_en`` is a buffered net held by case analysis.
     - scan shift simulation, floorplan check of the chains
     - the scan shift simulation passes on the routed lane and the placed top (make check-scan); the floorplan check counts two chains in the lane
   * - R9
     - The R270 SRAMs' M4 supply stripes (0.768 um pitch) run parallel to
       M5. Uniform M5 straps slide across them, so a third to a half of the
       placements leave VDD or VSS of a macro without a via.
     - serious
     - The SRAMs stand unrotated (see R15), so the M5 straps of one macro grid
       cross the horizontal stripes. A query script checks vias on both nets of
       every SRAM.
     - SRAM via query script in the flow
     - passes on the lane's power grid
   * - R10
     - The top's M8 runs parallel to the lanes' M6 power pins, so vias exist
       only where straps overlap, and stacks there could block the M7 tracks
       of the sample buses.
     - serious
     - Sparse vertical M7 straps over the lanes join M8 to the lanes' M6, at
       about a tenth of the M7 tracks.
     - top power grid, sign-off grid and IR checks
     - the top's grid is built to M9 with M7 straps over the lanes; the sign-off grid and IR checks wait for the routed top
   * - R11
     - The kit's SRAM models OR each write into the old word. After the ring
       wraps, 0x1234 then 0x4321 read back as 0x5335, so every unload
       disagrees with the model.
     - serious
     - The project's own overwriting models stand behind the wrappers and are
       named as the macros' models in sign-off.
     - rearm, with the ring wrapped twice
     - passes on the RTL
   * - R12
     - Duplicated NCO registers with equal inputs are merged by synthesis, so
       the copies drive nothing but the carried pipeline.
     - minor
     - The NCO is not duplicated. Only the last carried stage may be split per
       detector, with keep attributes.
     - netlist check of the NCO registers (make check-nco)
     - passes on the lane's synthesis netlist: each of the NCO's register bits
       appears once and no other flop shares its input logic; CI runs it and
       shows it failing on a netlist with one phase bit duplicated
   * - R13
     - A 20 ps window between lane and spine arrivals is tighter than the
       lane's own skew, and hold on the about 2,800 spine-to-lane paths had no
       owner. At FF about 41 ps of hold meets 38 to 44 ps of clock-to-QN.
     - serious
     - Lane mean arrival within -62 to +31 ps of the spine mean at SS, one
       level's flops within 15 ps at FF, both derived in the specification
       from the lane budget split and the hold margins (the plan's 10 ps and
       40 ps were tree targets). The top keeps 20 ps of hold margin at FF on
       those paths and counts its hold buffers in its cells.
     - top clock tree, flat timing
     - lane means met on the released top (-20.9 to -14.6 ps at SS, run clock-rel-1); the spread at FF still open (top flops 46.9 ps, lane flops 38.6 ps, clock-rel-1), paid in hold buffers; flat timing passes with either lane (flat-p4-topref, flat-p4-eco-topref)
   * - R14
     - The control group of about 270 pins does not fit the 12 um centre
       channel (187 M7 or 250 M5 tracks).
     - minor
     - The group spans about 60 um centred on the channel, and the wires
       beyond it turn into the channel in the south margin on M4 and M6.
     - top pin placement, floorplan check
     - the top's pins are placed by query in a generated order (flow/trig_top/pin_order.txt), checked by make check-top-lists
   * - R15
     - Found at the lane's first detailed route. With the history SRAMs rotated
       R270, the router found no access to ``rd_out[0]`` of any macro
       (DRT-0073), a 24 nm M4 pin beside the end of a VSS stripe that only a
       via from M5 could reach.
     - serious
     - The SRAMs stand unrotated, a facing pair against the west edge (A MY,
       B R0) with the 12 um channel between them, so every pin is reached
       along M4.
     - lane detailed routing, floorplan check of the orientations
     - see runs/lane-sram-orientation.rst
   * - S1
     - At the rated rate an early edge becomes a fifth crossing in a word that
       already has four, and the word was an overflow although the next word
       has a free slot.
     - serious
     - One surplus crossing is carried into slot 0 of the next word with its
       position re-expressed against that word. Only two or more surplus
       crossings make an overflow word.
     - overflow
     - passes on the RTL
   * - S2
     - On a long run without edges the 8-bit UI count wraps, so the run
       length of the next edge reads as a short run.
     - serious
     - The run length saturates when the previous edge is 63 or more cycles
       back, and the record field saturates at 31.
     - runlength
     - passes on the RTL
   * - S3
     - A violation of a word judged before ARM took effect reaches the top
       after it, and triggers on a word that is not in the history.
     - serious
     - Each lane qualifies its violation with the same armed state that
       enables its history write. ARM waits until every earlier write has
       reached the lanes.
     - rearm, kinds
     - passes on the RTL
   * - S4
     - A word with ``smp_valid`` low had no defined effect on the NCO, the
       history, a carried edge or the next edge's width.
     - serious
     - A lost word is lost time. The NCO advances without correction, the
       history records a marked word, a carried edge is dropped and the next
       edge is unmeasured.
     - latency
     - passes on the RTL
   * - S5
     - With hysteresis, the sample pair at the hysteresis change need not
       straddle the threshold, so the interpolation had no crossing to
       measure.
     - serious
     - The edge is timed at the last crossing of T - 1/2 of its direction at
       or before the hysteresis change, possibly in the previous word, with a
       stated fallback when there is none.
     - hysteresis
     - passes on the RTL
   * - S6
     - After a reset or a bad header, a payload word that happens to look
       like a valid header is executed as a command.
     - serious
     - Bit 31 is set only in headers. Payload words carry 16 bits of data
       with bit 31 clear.
     - link
     - passes on the RTL
   * - L1
     - With every flag gated by the edge's own run, the short kind is gone
       once N is 2 or more, because a short pulse's own run is 1 or less for
       any ``WIDTH_MIN`` of 1 UI or less. At 4.25 Gb/s with ``WIDTH_MIN`` at
       0.8 UI and N = 5, five 0 bits followed by a 1 bit narrowed to 0.75 UI
       are never reported.
     - serious
     - Short and long are gated by the run before the pulse, which is the
       previous judged edge's run, and early and late by the edge's own run.
       For slot 0 a register holds the run of the last edge of the previous
       word with edges, and it is cleared to an unknown run when that edge is
       forgotten.
     - gate (the pulse above at N = 5, and a runt at N = 1)
     - fixed in the change; its bench runs pass on the patched copy
       (ecobench-lane2), and the released ECO lane signs off
       (rec-lane-eco-split, rel-lane-eco-split)
   * - L2
     - An unmeasured edge's run reads 0, so at N = 1 the first edge after a
       reset, a lost word, a disabled word or an overflow word loses its
       early and late violations. An edge 0.15 UI late against a
       ``LATE_LIMIT`` of 0.094 UI after a lost word gives no trigger.
     - serious
     - An unknown run is not a short run, so an unmeasured edge passes the
       gate, and so does a short or long edge whose previous edge is
       unmeasured.
     - gate (the first edge after a lost word at N = 0, 1 and 15)
     - fixed in the change; its bench runs pass on the patched copy
       (ecobench-lane2), and the released ECO lane signs off
       (rec-lane-eco-split, rel-lane-eco-split)
   * - L3
     - The plan left overflow words out of the gate. A late edge at position
       100 with a run of 2 then still triggers at N = 4 when it falls in an
       overflow word, and in no other word.
     - minor
     - The gate applies in every word. An overflow word whose slot
       violations are all gated reports overflow at position 1023 when the
       overflow kind is enabled, as any overflow word without a slot
       violation, and nothing when it is disabled. The trigger time then
       moves within the word (late at 100 becomes overflow at 1023), and the
       lane can lose the merge to another lane's earlier violation in that
       word.
     - gate_overflow
     - fixed in the change; its bench runs pass on the patched copy
       (ecobench-lane2), and the released ECO lane signs off
       (rec-lane-eco-split, rel-lane-eco-split)
   * - L4
     - The plan named no word from which a ``RUN_CTRL`` write applies. It
       also keeps the record's flags as measured, so the first flagged slot
       of the trigger word's history entry can be an edge whose violation N
       gated, and a host that takes that slot finds the wrong edge.
     - serious
     - N is read in the select logic beside the kind enables, so a write
       applies from the same word as a write of the kind enables. N = 0, the
       reset value, leaves the lane exactly as the closed design. The host
       finds the trigger edge in the history by its position.
     - gate (the first word after a ``RUN_CTRL`` write), and the ten existing
       runs at N = 0
     - fixed in the change; its bench runs pass on the patched copy
       (ecobench-lane2), and the released ECO lane signs off
       (rec-lane-eco-split, rel-lane-eco-split)
   * - L5
     - The plan put four gates on the slots' edge violations without saying
       where. A gate after the word's pick drops the word's violation when
       its first violating edge is gated, where a later slot or the overflow
       should report.
     - minor
     - The gate goes on each slot's enabled flags, which feed the kind
       priority, the found bit and the position select, in the select logic
       that ends in the ``DESKEW`` adder. The saturated run field (31 for 31
       or more) is compared with N there. About 16 flag branches and 60
       cells, about 100 with the slot-0 register, under 2% of the lane's
       31,114 instances.
     - timing check of the ECO database (sign-off level ``trig_lane_eco``)
     - fixed in the change; its bench runs pass on the patched copy
       (ecobench-lane2), and the released ECO lane signs off
       (rec-lane-eco-split, rel-lane-eco-split)
