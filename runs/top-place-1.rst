Top placement with the engine abstract
======================================

The top was placed with an abstract of the placed engine of runs/engine-place-2.rst: write_abstract_lef for the
LEF and write_timing_model for SS, FF and TT, each corner in its own session and from the engine's functional SDC
with set_driving_cell made a no-op. The top's RTL was synthesized with ``ufd_engine`` as a black box (14,388 cells,
5,071 flops, 39 clock gates).

Three placement runs failed in legalization before one passed.

.. list-table::
   :header-rows: 1

   * - run
     - what the legalizer reported
     - diagnosis
     - change
   * - 1
     - DPL-0036, 2,646 cells not placed (``load_slew3840``, ``place9282``, ...)
     - repair buffers placed over the partitions, up to 60 um from a row
     - legalizer reach raised to 160 x 140 um
   * - 2
     - no result after 20 minutes in detailed_placement, stopped
     - the wide search is too slow with 2,900 short channel rows
     - buffers over a partition are moved beside it before legalizing, reach back to default
   * - 3
     - DPL-0036, 2,359 cells (``load_slew3568``, ``wire3589``, ...), 835 cells considered
     - the legalizer keeps cells outside the strip's region group out of the strip, and repair had put them there
     - buffers left in the strip join its group before each legalization
   * - 4
     - DPL-0036, 301 cells (``input11162``, ``output11316``, ...)
     - port buffers of the west pins sat in the die margin beside the west partitions
     - cells are brought into the core before they are moved off the partitions

The fifth run passed: 538 cells were moved off the partitions and 3,983 joined the strip before the first
legalization, and none before the second.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 630.144 x 282.960 um
   * - standard cells after placement
     - 18,519 (90 SLVT, 0.5%)
   * - cell area
     - 3,214 um2
   * - WNS / TNS at SS, functional mode (ps)
     - +19.2 / 0
   * - WNS at SS, shift mode (ps)
     - +576.9
   * - floorplan check
     - 10 of 10 passed, no flop or clock gate above the strip

The first functional report read -317 ps, on paths from ``scan_in[158]`` across the die to ``u_engine7/scan_in[18]``.
The engine's timing model keeps a setup check on its scan inputs, and the functional SDC gave the top's scan inputs
a core_clk budget. Scan inputs reach only SI pins, which capture in shift mode, so both functional SDCs now cut
paths from ``scan_in``; shift mode still times them at 10 ns.

This timing leaves out paths inside the partitions, which the engine's own run covers, and the clock trees of both
levels. The strip's logic is spread along 600 um, so the links of the east engines carry the longest wires.
