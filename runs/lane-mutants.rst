Lane mutants: idle reads of the history memories
================================================

The lane's sign-off run so_lane_full4 catches 28 of the 30 mutants of its
'all' draw and 20 of the 20 in control logic. Two survive. The sign-off
command's own proof cuts instances out, which leaves each SRAM's enable pin as
an output, so it finds both different from the design in the first frames:

.. code-block:: none

   14,all,survived,,rtl/lane/trig_sram_256x64.sv:12: history.log_sram.select stuck at 1 at pin ce_in of history.log_sram.macro
   24,all,survived,,"rtl/lane/trig_unload.sv:77: 'request & ~header_due & ~unload_memory' stuck at 1 in
      'request & ~header_due & ~unload_memory & ~read_index[0]', in the logic of history.unload.read_ring"

   proof14: Output 0 of miter "proof_proof_miter" was asserted in frame 0.
   proof24: Output 0 of miter "proof_proof_miter" was asserted in frame 1.

Mutant 14 keeps the NCO log macro selected in every cycle. Mutant 24 selects
ring macro 0 whenever the unload's read index is even. Neither
changes a write. Each macro's select already contains its write enable, so
every write has the same enable, address and data as in the design, and the
three memories hold the same words. What changes is the macro's read data
register in a cycle after one in which the design leaves the macro idle. The
project's models return X there, which the bench's Verilator build turns into
an arbitrary value, while the mutant returns the addressed word. Every unload
entry is read by the design in the cycle before it is used, so the words with
``rdo_valid`` high are the same.

The idle read data reach a port in one case. The clock gate of the lane's
``rdo_data`` register opens on ``unload_valid`` and also on the reset, as
every gate does (specification, Clock and clock gating). During a reset the
register therefore loads the unload word select. After an unload that ended
in an NCO log entry (14), or when the last unload was of the ring and its read
index is even (24), that select passes the macro's idle read data.
``rdo_data`` then holds the value, with ``rdo_valid`` low, until the next
unload word. The interface gives ``rdo_data`` a meaning only with
``rdo_valid`` (interface, Lane ports), and the top's readout arbiter takes a
lane's word only when its ``rdo_valid`` is high. No port of the top and no
register carries the difference, so the bench, which drives the top, cannot
reach it. No test was added and the bench is unchanged.

Proof
-----

scripts/mutant_equivalence.py takes the mutated lane netlist of
so_lane_full4 (kept as tests/fixtures/lane_mutated.v, written by the sign-off command's mutants check), builds the design with no
mutant and with one mutant on, and joins them on shared inputs with the
project's SRAM models. Every lane port is compared in every cycle, and
``rdo_data`` in every cycle in which ``rdo_valid`` is high. Both copies start
with every flop and memory word at 0, the inputs are free in every cycle, and
each X of the models is a free value in each copy. The models' guard against
an unknown address is turned off, as no pin is X in a two-valued proof. Each
clock gate is taken as a load enable of its bank, because the gate latches
ENA or SE while ``clk`` is low. ABC reduces the miter by signal
correspondence, checks 20 frames from the start and proves the property by
6-step induction. A missing tool, a counterexample or an undecided induction
is a failure. flow/mutants.mk gives the proofs as make targets check-mutants
and check-mutants-selftest.

Run mut-equiv-1 gave these results. The strict rows compare ``rdo_data`` in
every cycle. Mutant 99 (``unload_memory`` stuck at 0) is caught by the bench
and is the check's bad input (tests/cases/lane_mutant_caught.says).

======================== ============================= ============================================
Copy against the design  ``rdo_data`` compared         Result
======================== ============================= ============================================
mutant 14                while ``rdo_valid`` is high   PASS, 20 frames and induction
mutant 24                while ``rdo_valid`` is high   PASS, 20 frames and induction
design itself            while ``rdo_valid`` is high   PASS, 20 frames and induction
mutant 99                while ``rdo_valid`` is high   FAIL, ``rdo_word`` fails in frame 5
mutant 14                in every cycle                FAIL, ``rdo_word`` fails in frame 2
design itself            in every cycle                FAIL, ``rdo_word`` fails in frame 2
======================== ============================= ============================================

.. code-block:: none

   mutant_equivalence: abc: miter                         : i/o = 2057/    5  lat =171576  and =1070319  lev = 55
   mutant_equivalence: abc: miter                         : i/o = 2057/    5  lat =85210  and = 530699  lev = 46
   mutant_equivalence: base: no property fails in 20 frames; induction: Networks are equivalent.  Time =     1.77 sec
   mutant_equivalence: PASS, mutant 14 is equivalent to the design at every lane port, rdo_data while rdo_valid is high

The design fails the strict comparison against itself, because the value that
``rdo_data`` takes during a reset comes from an idle macro and is not
determined. The two mutants are equal to the design at every lane port, except
for ``rdo_data`` while ``rdo_valid`` is low, and they are listed as survivors.

============================== ============== ==============================
Mutants check, trig_lane       so_lane_full4  After this record
============================== ============== ==============================
'all' draw caught              28 of 30       28 of 30 (bench unchanged)
Control draw caught            20 of 20       20 of 20 (bench unchanged)
Survivors                      14, 24         14, 24, equal at every port
                                              while valid (mut-equiv-1)
============================== ============== ==============================

The mutants check was not run again, since the bench did not change. Not
covered by the proof are a start from a shared state other than zeros and
four-state behaviour. In a four-state simulator the always-selected log macro
of mutant 14 would see the unload address register unknown until the lane's
first unload after power-up, and the model's guard would clear the log. That simulation was not run.
