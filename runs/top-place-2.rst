Top placement at FWD_DEPTH 8
============================

The top was placed again with the abstract of the FWD_DEPTH 8 engine (runs/engine-place-3.rst), eight threads. The
engine's die is now 139.104 x 116.640 um, so the top's die shrank to 597.312 x 270.000 um. Global placement and both
repair passes ran as before, and the first legalization failed::

    eco: 512 cells moved off the partitions
    eco: 3669 cells joined the strip
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:         41
    [INFO DPL-0035]  wire10780
    [INFO DPL-0035]  output10388
    ...
    [ERROR DPL-0036] Detailed placement failed.

The 41 cells serve the scan pins at the north end of the west edge: 36 output buffers of ``scan_out[123..158]`` and
five BUFx16f repeaters on ``scan_in`` of the same chains. Global placement put them beside their pins, in the die
margin or over ``u_engine4``, which starts at the core's west edge. The eviction of eco.tcl then moved 74 such cells
to the nearest spot off the partition, which was the top edge of ``u_engine4`` at (2.160, 267.552) um. The core height
is rounded up to 265.68 um, so 0.288 um remain between the north row (top at 267.552 um) and the core's top edge
(267.840 um). That is one row (``ROW_983``), and a cell fits in it, so the spot was accepted. In all 44.8 um of cells
were piled into the corner of a single row, while the legalizer reaches only 27 um (500 sites) along it and cannot
move them down through the partition. At FWD_DEPTH 16 the same gap was 0.240 um, less than a row, so those buffers
went to the channel between the rows.

The eviction in flow/warta_ufd/eco.tcl now accepts a spot only if the free band beyond the partition's edge is at
least ``min_row_width`` (6 um) deep, inside the core and off every partition. The single row above the north row and
the 0.414 um sliver east of ``u_engine3`` no longer qualify. The west-pin buffers go to the channel between the rows
instead (for example ``output10388`` at (5.454, 148.770) um and ``wire10780`` at (2.268, 147.150) um). Legalization
then placed every cell in both passes and no cell stands in the top row.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1 (FWD_DEPTH 16)
     - failed run (FWD_DEPTH 8)
     - this run (FWD_DEPTH 8)
   * - die (um)
     - 630.144 x 282.960
     - 597.312 x 270.000
     - 597.312 x 270.000
   * - standard cells after placement
     - 18,519
     - -
     - 18,205
   * - cell area after placement (um2)
     - 3,214
     - -
     - 3,163
   * - WNS / TNS at SS, functional mode (ps)
     - +19.2 / 0
     - -
     - +12.7 / 0
   * - WNS / TNS at SS, shift mode (ps)
     - +576.9 / 0
     - -
     - +541.5 / 0
   * - SLVT cells
     - 90 (0.5%)
     - -
     - 61 (0.3%)
   * - scan chains
     - 20, longest 256
     - 20, longest 256
     - 20, longest 256
   * - floorplan check
     - 10 of 10
     - not run
     - 10 of 10

The worst functional core_clk path runs from ``edge_ready`` to ``u_collect.head[6]`` (+12.7 ps). The worst shift path
is the bounded crossing from ``core_rst`` into the ring master's status synchronizer (+541.5 ps against 1,000 ps).
The placed picture doc/images/warta_ufd_placed.png was redrawn from this run.

Not checked: hold, clock trees, routing, timing at FF, and paths inside the partitions (runs/engine-place-3.rst
covers those at SS).
