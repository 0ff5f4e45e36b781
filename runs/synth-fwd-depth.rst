Forwarding depth against the cell estimate
==========================================

The specification estimates 24,000 cells per engine and lets FWD_DEPTH move between 8 and 24 to come nearest it.
We synthesized the engine with the flow's script (flow/lib/synth.tcl, SS, LVT and RVT, ABC at 700 ps) at the
three depths from the RTL of commit e01d87d with later engine fixes, changing only ``FWD_DEPTH``. The depth 16
figure is the flow's own run (runs/engine-place-2.rst), and the 8 and 24 figures are the ABC and flop-mapping counts of scratch runs whose
report step did not run, so they leave out a few tie cells.

.. list-table::
   :header-rows: 1

   * - FWD_DEPTH
     - logic cells (ABC)
     - flops
     - cells
     - workload cycles per window, one engine
   * - 8
     - 28,835
     - 4,933
     - about 33,800
     - 326
   * - 16
     - not split
     - not split
     - 40,876
     - 305
   * - 24
     - 41,113
     - 5,765
     - about 46,900
     - 305

Every depth is above the estimate, and 8 comes nearest, so ``FWD_DEPTH`` is now 8. The window costs about 800
cells an entry. The rest of the excess over the estimate lies outside the window: the next-list flags (1,024 flops
and their per-bank test-and-set), the streamer's eight lanes and outbox, and the forwarding overlays of the eight
requester ports. The cycle figures come from the engine harness on tests/cases/workload.hex, and the workload stays
far inside its 800-cycle goal at depth 8.

The estimate stays missed. It is listed with this figure in the README and is the subject of the next synthesis
attempts.
