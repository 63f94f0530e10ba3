Trial sizing: edge slots per word
=================================

The specification estimates 28,000 cells a lane and 15,000 at the top, 239,000
in all as placed, and accepts three to six edge slots after trial synthesis.
The record format holds at most four slots a word, so the trial compared four
and three.

=============================== ============== ==============
Figure (trig_lane)              EDGE_SLOTS 4   EDGE_SLOTS 3
=============================== ============== ==============
Synthesized cells               26,358         22,961
Cells as placed                 27,560         not placed
Whole design as placed          235,436        about 207,000
=============================== ============== ==============

With three slots the lane's floorplan stopped at the SRAM check:

.. code-block:: none

   Error: floorplan.tcl, 51 floorplan: history.ring\[0\].sram.macro reaches above the core

The smaller cell area gives a 2:1 core lower than the 84 um SRAMs, so a
three-slot lane would be under 53% utilized at its smallest legal size. The
three-slot figure for the whole design is the synthesized count scaled by the
four-slot lane's growth from synthesis to placement (1.046), an estimate.
Four slots come nearest the estimate (1.5% under 239,000) and keep the rated
4.25 Gb/s, so EDGE_SLOTS stays 4. The top's own cells as placed are 14,956
(run top-place-1).
