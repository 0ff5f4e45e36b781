Clock plan
==========

Warta-UFD has two asynchronous clocks. ``core_clk`` (1.111 ns) enters at the centre of the top's south edge and
``ring_clk`` (10 ns) at its south-west corner. In each partition both clocks enter at the south edge. Every tree is
built in SLVT buffers (BUFx4, BUFx8, BUFx12f) with M5 wire resistance, and every clock gate is sized to ICGx2 or
ICGx4 in SLVT before the tree. Figures are propagated arrivals from the clock port at SS (0.63 V, 100 C) and FF,
with the SDC's driving cell on the port and the extracted parasitics of the named run. The SRAM views are typical
only, so the SRAM pin figures are estimates.

Partition
---------

The register tree is the tree builder's own, with the gated branches balanced against the free ones. Each of the
ten SRAMs has a BUFx4 beside its clock pins, fed from the register tree net that puts the pins 30 ps ahead of the
register mean. The partition's port budgets count from its register mean, so its timing view carries that latency.

Measured on the routed engine of runs/engine-route-2.rst (``make clocks-ufd_engine``):

.. list-table::
   :header-rows: 1

   * - core_clk
     - SS (ps)
     - FF (ps)
     - budget (ps)
   * - register arrival, min / mean / max
     - 212.9 / 263.0 / 292.5
     - 135.9 / 169.2 / 195.7
     - 350 (max)
   * - skew between registers
     - 79.6
     - 59.8
     - 80
   * - SRAM pins (18), min / mean / max
     - 229.5 / 248.2 / 266.1
     - 141.4 / 162.7 / 182.9
     -
   * - SRAM lead on the register mean
     - 14.8
     - 6.5
     - 20 to 40
   * - clock-gate pins (72), mean
     - 186.4
     - 119.6
     -

``ring_clk`` reaches its 187 registers at 94.7 to 104.5 ps (skew 9.8 ps) at SS. The SRAM lead falls short of its
aim because the taps were set on placement estimates, and routing moved the register mean later than the taps;
it is listed as open.

Latency per macro type (SS, from the clock port): record banks (``fakeregfile_128x64``, two pins each) and list
memories (``fakeram7_256x32``) both hang on the same taps and lie in the 229.5 to 266.1 ps range above. The
partition's view gives 254.9 ps as its ``max_clock_tree_path`` from ``core_clk``, written without a driving cell on
the clock port.

Top
---

The top's clock pin drives one buffer, which feeds two trees of the top's own through a root buffer each
(``flow/warta_ufd/clock_partitions.tcl``). Both halve their sinks along the strip with a node buffer in the strip
under each half's centre and a repeater on every wire over 80 um. One tree ends in a leaf buffer beside each
partition clock pin, and the pins that arrive early get buffers in front of their leaf until all eight arrive
within one buffer of the latest. The other ends at the top's 39 clock gates and at 15 taps (7 on core_clk, 8 on
ring_clk), each of which drives up to 24 neighbouring ungated registers, and the tree builder builds the subtrees
below the gates and taps. The top's
registers are then balanced in groups, one group for each gate or tap: a link stage's group to its own partition's
register arrival (pin plus the partition's latency from ``abstract/ufd_engine_arrivals_ss.rpt``), the others to the
partitions' mean. The shared root is delayed while every group is early, and each group still early gets buffers in
front of its gate or tap, so that most of the delay lies on the common trunk.

Measured on the routed top of runs/top-route-2.rst with its extracted parasitics (``make clocks-warta_ufd``, one
corner a session, figures from the clock pin):

.. list-table::
   :header-rows: 1

   * - sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - budget (ps)
   * - top registers on core_clk (4,864)
     - 490.8 / 521.1 / 575.9
     - 332.1 / 352.3 / 398.3
     - 595
   * - skew between top registers on core_clk
     - 85.1
     - 66.2
     - 80
   * - top clock gates on core_clk (38)
     - 374.5 / 425.9 / 451.6
     - 258.0 / 288.4 / 307.6
     -
   * - partition clock pins on core_clk (8)
     - 245.3 / 317.2 / 424.6
     - 173.5 / 243.1 / 348.8
     - 245
   * - top registers on ring_clk (207)
     - 459.4 / 465.5 / 483.5
     - 305.9 / 309.3 / 325.6
     - 595
   * - partition clock pins on ring_clk (8)
     - 375.9 / 397.3 / 416.8
     - 266.2 / 297.2 / 324.3
     - 245

At placement the eight core_clk pins lay within 2 ps of each other and the top's registers within 33 ps. After
routing the south row's pins arrive at 174 to 207 ps at FF and the north row's at 264 to 349 ps, because the wires
from the column nodes in the strip to the north row's leaf buffers were routed around the south row on M2 to M5
instead of across it on M7. The north partitions' registers therefore arrive up to about 140 ps after their link
stages, which the balance had aimed at the placement estimate.

Flat from the clock pin at SS (``make clocks-flat``, both levels' netlists and parasitics), the engines' flops
and SRAM pins arrive at 436.5 to 699.8 ps, with engine means of 486.5 to 670.3 ps against the 595 ps budget, and
the worst pair across a boundary is 259.7 ps apart on core_clk (``u_engine6``'s ``syn_ready`` register against the
clock gate of its link stage) and 77.5 ps on ring_clk.
