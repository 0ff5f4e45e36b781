Top clock trees and routing, second pass
========================================

The top of runs/top-route-1.rst stopped at global routing with 3,049 hold misses into the partitions and an
overflow that 22 extra passes did not remove. This pass changed the top's clock structure and its floorplan and
kept the engine of runs/engine-route-2.rst.

Clock trees
-----------

The first tree left the link stages' gated branches up to 100 ps apart, and the tree to the partition pins was
not a tree at all: setup repair had cloned its root buffer, and the clock pin drove 370 um of wire to the clones
(245 ps at SS before the first partition buffer). The new structure (doc/plan.rst, Clocking) hangs the ungated
registers on taps, lets the tree builder build only the subtrees below taps and clock gates, and builds two
bisection trees of its own above them. The balance then aims each group below a gate or tap at its partition's
register arrival, with the delay shared at the root first.

A trial on the old placement with per-group delay chains alone balanced every group within 10 ps on the mean of
the two corners, but still found 1,771 hold misses. Nearly all were scan shift paths between neighbouring flops of
different groups (QN to SI, worst -65 ps at FF): the groups' own chains were 250 ps deep at FF, and the 5% derate
on paths that share so little of the tree costs more than the skew. Delaying the shared root first brought the
unshared depth down to about 150 ps.

.. list-table:: After the tree and repair, placement estimates, SS (``reports/4_cts_arrivals_repaired.rpt``)
   :header-rows: 1

   * - quantity
     - runs/top-route-1.rst
     - this run
   * - top registers on core_clk, min / mean / max (ps)
     - 543.1 / 606.4 / 647.4
     - 477.8 / 496.0 / 510.6
   * - top registers on ring_clk, min / mean / max (ps)
     - 641.2 / 649.4 / 702.9
     - 457.6 / 466.4 / 482.1
   * - hold endpoints before repair
     - 3,049 left after the buffer limit
     - 3,315
   * - hold buffers
     - 6,545 BUFx2
     - 3,203
   * - worst setup / hold after repair (ps)
     - -77.7 / -66.9
     - +19.8 / +9.2

The hold misses before repair are now the scan shift paths and the paths from the top's input ports, both short,
and none runs from a link stage into a partition. The top leaves the HB delay cells free for their repair. Placement
repair then also took HB3xp67 as its buffer for the port buffers and slew repair (571 cells), which the own
floorplan check had to learn to walk through.

Floorplan
---------

Global routing of the tree's database without any hold buffer still had overflow after ten extra passes, so the
hold buffers were not the cause. Two floorplan faults were:

- A vertical cut through the 20 um strip near its centre is crossed by about 970 nets, while the strip's M2, M4
  and M6 give about 940 tracks after the router's adjustments. The strip is now 36 um (doc/floorplan_notes.rst).
- A short global route of the same database with its congestion report put most of the overflow on M3 and M5
  (92,643 and 45,483 of 147,955 in the router's layer table), and 70% of the report's overflowing gcell edges over
  the west column's partitions. The outer columns stood flush against the core, so the ring and scan pins on the
  west edges of ``u_engine0`` and ``u_engine4`` had only the 2.16 um die margin for their wires, and the router
  pushed them over the partitions. 12 um channels now separate the outer columns from the core's west and east
  edges (the east column's ring outputs face the east edge).

.. list-table::
   :header-rows: 1

   * - quantity
     - runs/top-route-1.rst
     - this run
   * - die (um)
     - 597.312 x 270.000
     - 620.514 x 285.660
   * - global route overflow
     - not removed after 22 extra passes
     - none
