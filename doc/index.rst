Boracite-TRIG
=============

Boracite-TRIG is the eight-lane serial-data violation trigger of the
oscilloscope acquisition ASIC, built in the ASAP7 PDK at 1.0625 GHz.

* doc/interface.rst defines the ports, registers, formats and timing.
* doc/specification.rst describes the design, its floorplan, clocking and
  budgets, and the verification plan.
* doc/design_review.rst lists the failing cases found in the design and how
  each is fixed and covered.
* doc/integration.rst gives what the chip team needs to place and drive the
  block, and the released databases.
* doc/flow.rst lists the flow's commands.
