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

The top removes the strip's placement fence and builds its own tree for the strip's flops and clock gates, with the
partitions' clock pins taken off the net. A buffer at the clock pin then splits the clock into that tree and a
second tree, built by the tree builder from a root of its own, to the eight partition clock pins. Buffers are
chained below the split on whichever side is early until the top's register mean equals the partition pins' mean
arrival plus the partition latency, within 5 ps. The latency is read from the partition's own build
(``abstract/ufd_engine_arrivals_ss.rpt``), so a new partition moves the top's balance with it.

Measured after the tree and repair on the top of runs/top-route-1.rst, with placement estimates
(``build/warta_ufd/reports/4_cts_arrivals_repaired.rpt``, SS):

.. list-table::
   :header-rows: 1

   * - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
   * - top registers on core_clk (4,864)
     - 543.1
     - 606.4
     - 647.4
   * - top registers on ring_clk (207)
     - 641.2
     - 649.4
     - 702.9
   * - top clock gates (39)
     - 427.5
     - 514.8
     - 589.9
   * - partition clock pins on core_clk (8)
     - 258.5
     - 317.2
     - 374.6
   * - partition clock pins on ring_clk (8)
     - 330.5
     - 498.8
     - 611.5

The balance loop ended with the top's ``core_clk`` registers at 605.8 ps (SS) and 353.4 ps (FF) against the
partitions' registers at 556.3 and 403.9, so the boundary sees about 50 ps of skew at each corner, in opposite
directions. The partitions' clock pins are 116 ps apart among themselves (budget 245 ps to each pin, reached at
none), so their flops arrive at about 610 ps from the top's clock pin at SS, over the 595 ps flat budget, and the
top's own registers spread over 104 ps (``make clocks-warta_ufd`` on the tree's database with placement estimates,
runs/reports/top_clocks_cts.txt). Both are listed as open: the second tree to the partition
pins is slow (317 ps to the pins on average), and the delay chain that waits for it is made of buffers, which
scale differently from the wire-heavy second tree between SS and FF. Flat figures from routed parasitics do not
exist yet, because the top is not routed.
