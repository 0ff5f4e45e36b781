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
     - 477.7 / 495.9 / 510.8
   * - top registers on ring_clk, min / mean / max (ps)
     - 641.2 / 649.4 / 702.9
     - 457.6 / 466.4 / 480.7
   * - hold endpoints before repair
     - 3,049 left after the buffer limit
     - 674
   * - hold cells
     - 6,545 BUFx2
     - 684
   * - worst setup / hold after repair (ps)
     - -77.7 / -66.9
     - +19.8 / +9.4

The top leaves the HB delay cells free for hold repair. Placement repair then also took HB3xp67 as its buffer for
the port buffers and slew repair (571 cells), which the own floorplan check had to learn to walk through.

Scan order
----------

After global routing this build held 4,007 hold cells, 10.3% of the top's cell area against 8%
(``make targets-warta_ufd`` on ``5_groute.odb``). Following each hold cell to its load showed 2,800 of them in
front of SI pins. The chains were cut by height, so neighbours belonged to different link stages, whose clock
paths part at the top of the tree. The chains now keep the flops of one clock gate together (``scan_order_by_gate``
in the top's settings), so neighbours share the tree down to their gate's own subtree.

.. list-table:: After the tree and repair, placement estimates
   :header-rows: 1

   * - quantity
     - chains by height
     - chains by clock gate
   * - hold endpoints before repair
     - 3,315
     - 674
   * - hold cells
     - 3,203
     - 684
   * - worst setup / hold after repair (ps)
     - +19.8 / +9.2
     - +19.8 / +9.4

A review of this build took the 684 hold cells out of the tree's database in memory and timed it again at FF
(placement estimates, one corner a session). Of the 663 endpoints under the 10 ps margin, 284 were paths from the
south row's ``edge_data`` pins into their link stages, 172 came from the top's input ports, 144 ran between groups
of the top (135 of them from a link stage's skid register to its output register, whose two clock gates hang on
opposite halves of the tree), 61 were scan shift paths and 2 went into partition scan inputs. The first group is
the price of the split at the clock pin: about 300 ps of clock path on each side of a boundary is not shared, and
the 5% derate on it costs about 30 ps at FF. doc/design_review.rst lists these cases (T1 to T8) with the fixes
that are still open.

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
