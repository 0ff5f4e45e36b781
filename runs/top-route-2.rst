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

Routing
-------

Global routing of this build ended without overflow, and its repair left +1.3 ps of setup and +5.9 ps of hold
(placement and global-route estimates, both corners in one session). Detailed routing stopped after ten passes
with 98 markers. 96 of them lie at y = 38 um, the south row's south edge, where every link pin stands: the top's M5
supply straps run in the strip right up to the partitions, and 181 of the 2,120 partition pins on M5 lie within
0.1 um of such a strap end, so the router cannot reach them cleanly. The fix is a halo on the partitions' macro
grid that stops the top's M5 straps short of the pin edge, which needs the build again from the power grid.

.. list-table:: Routed top, extracted (``reports/5_eco.rpt``, ``reports/5_route_drc.rpt``)
   :header-rows: 1

   * - quantity
     - value
   * - global route overflow
     - none
   * - detailed route markers after ten passes
     - 98 (41 metal spacing, 18 cut spacing, 14 end of line, 13 shorts, 12 end-of-line keep-out)
   * - worst setup, both corners in one session
     - +18.1 ps
   * - worst hold, both corners in one session
     - -72.3 ps, from ``g_link[6].u_syn_link.out_data[0]`` into ``u_engine6``

The hold miss comes from the clock tree's routing, not from the balance. The wires from the column nodes in the
strip to the north row's leaf buffers were routed on M2 to M5 around the south row, through the channels between
the columns, instead of across it on M7, so at FF the north partitions' clock pins arrive at 264 to 349 ps against
174 to 207 ps for the south row's (extracted, one corner a session). The balance had aimed the north row's link
stages at the placement estimate, about 100 ps earlier. The next pass must route these nets first on M7 over the
south row, or balance again on the global routes.

Sign-off and own checks
-----------------------

The whole sign-off run of this build (``signoff run signoff/warta_ufd.toml --record``, runs/reports/top_signoff.txt)
ends ``SIGNOFF FAIL warta_ufd (not signed off): 19 passed``. It passes lock, design, size, bench, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, corners, parasitics, power (495.9 mW for the top with its
eight engines, an estimate on typical SRAM views), sdc, constrained, exceptions and goals. It fails on:

- slack: hold -72.3 ps at FF (68 endpoints) and -36.6 ps at TT, all into the north partitions; setup passes.
- electrical and clocks: 591 pins over the slew limit at SS and 18 clock pins over 60 ps at TT, around the
  detoured clock wires and the long repair wires.
- grid and ir: 838 supply pins of the top's own clock cells are on no net. The balance marked the cells
  dont_touch, and a cell so marked takes no new connection, so the stage's global_connect left them. The flow now
  joins them before marking them. Without their supply the IR check cannot count their current.
- routing, drc and lvs: the 98 routing markers, 13 of them shorts to VDD on M5, and 68 DRC markers (M5.AUX.3,
  M5.S.2, V4.S.1-2-3), all at the south row's pin edge.
- levels: the engine's own run fails.
- gatesim: every run stops at 1 ns on the find unit's window assertion in ``u_engine1``. At the top the engine's
  reset comes from top flops that start at random values in gate-level simulation, so the engine's reset can be
  low at the first edge while its state is arbitrary, which the assertion does not allow for.

Flat timing (``make flat-timing``, both levels' final netlists and parasitics, runs/reports/top_flat_timing.txt)
meets shift mode at both corners and misses the functional mode by -62.7 ps of setup at SS and -66.7 ps of hold at
FF, both on paths between the link stages and the north partitions. The flat clock report misses the 595 ps
insertion budget in the north engines (up to 699.8 ps) and the 100 ps boundary skew (259.7 ps).
