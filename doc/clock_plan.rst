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
within one buffer of the latest. The other ends at the top's 39 clock gates and at 15 taps (7 on core_clk, 8 on ring_clk), each of which drives up to 24
neighbouring ungated registers, and the tree builder builds the subtrees below the gates and taps. The top's
registers are then balanced in groups, one group for each gate or tap: a link stage's group to its own partition's
register arrival (pin plus the partition's latency from ``abstract/ufd_engine_arrivals_ss.rpt``), the others to the
partitions' mean. The shared root is delayed while every group is early, and each group still early gets buffers in
front of its gate or tap, so that most of the delay lies on the common trunk.

@TOP_FIGURES@
