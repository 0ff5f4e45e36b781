Engine clock tree, structure
===========================

The clock stage was reworked on the placed engine at FWD_DEPTH 8 (runs/engine-place-3.rst) before the first routed
build. Every figure here is the propagated arrival at SS from the stage's own session, with placement parasitics
and M5 clock wire resistance. Three trials were run from the same placed database, each with the SRAM clock pins
taken off the net before the tree and hung on it afterwards.

Stock tree
----------

The tree builder put the 73 clock gates on a macro tree of their own (``Clock net "core_clk" for macros has 72
sinks``) and the flops on a register tree, then added 44 delay buffers to balance the two. The balance itself was
good, but the gates are the wrappers' ``ICGx1_ASAP7_75t_R``, which drive up to 248 flops each, so the slowest gated
branch set the insertion delay for the whole block:

.. list-table::
   :header-rows: 1

   * - sinks (core_clk)
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - flops below no gate
     - 1,388
     - 89
     - 368
     - 396
   * - flops below a gate
     - 3,616
     - 144
     - 374
     - 422

An attempt to hang the gates on the register tree ourselves, like the SRAMs, loaded the trunk with 72 long wires and
moved the register mean from 368 to 559 ps within three rounds, so it was dropped.

Sized gates and tree flavour
----------------------------

The flow now swaps each gate for ``ICGx2`` (up to 32 loads) or ``ICGx4`` before the tree, in the tree's flavour,
and builds the tree from BUFx4, BUFx8 and BUFx12f. The two flavours were compared from the same database:

.. list-table::
   :header-rows: 1

   * - tree cells
     - register min (ps)
     - register mean (ps)
     - register max (ps)
     - skew (ps)
   * - LVT
     - 277
     - 316
     - 354
     - 77
   * - SLVT
     - 235
     - 271
     - 305
     - 70

SLVT is kept. The tree and gates add about 300 SLVT cells, which leaves the block at 3.4% SLVT.

SRAM taps
---------

Each SRAM gets a BUFx4 of its own beside its clock pins. Its input is moved, over five rounds, to the ungated tree
net whose arrival puts the SRAM pins 30 ps ahead of the register mean; each round corrects the wanted arrival by the
error the last one left. Nine of ten taps end within 5 ps of the aim, and one 22 ps further ahead.

Result
------

After the tree and repair in the committed stage (``build/ufd_engine/reports/4_cts_arrivals_repaired.rpt``)::

    core_clk   registers  count  4745 min   233.8 mean   273.1 max   305.2
    core_clk   macros     count    10 min   230.1 mean   251.6 max   262.0
    ring_clk   registers  count   187 min   101.6 mean   105.3 max   110.8
    any        gates      count    73 min    60.0 mean   196.1 max   232.6

Insertion delay is 305 ps against the 350 ps budget, skew 71 ps against 80, and the SRAM pins stand 21.5 ps ahead
of the register mean. WNS is -3.1 ps (a bank write from ``u_find.entry_valid[0]``, which the early SRAM clock
costs), hold is met, and utilization is 54.5%. These are placement estimates; the routed figures are in
runs/engine-route-1.rst.
