Engine clock tree, first trial
==============================

The clock stage (flow/stages/cts.tcl with flow/ufd_engine/clock.tcl) was tried once on the placed engine of
runs/engine-place-2.rst, to see that it runs and what the tree gives before any tuning. It builds the tree with
BUFx4, BUFx8 and BUFx12f in LVT and M5 clock wire resistance, reads the SDC again with ``clock_tree_built`` set,
and legalizes. No timing repair follows yet.

The first attempt stopped in legalization::

    [INFO DPL-0035]  delaybuf_18_core_clk
    [INFO DPL-0035]  clkbuf_leaf_13_core_clk
    [INFO DPL-0035]  clkbuf_leaf_12_core_clk
    [ERROR DPL-0036] Detailed placement failed.

The leaf buffers of the SRAM clock pins sit near the north end of the pin channels, beyond the legalizer's default
reach of 27 um. The stage now legalizes with a reach of 30 um across and 50 um along the rows' normal, and the
second attempt passed in 55 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - latest flop clock arrival (ps)
     - 389
   * - earliest clock gate arrival (ps)
     - 125
   * - setup skew reported (ps)
     - 294
   * - WNS / TNS at SS, propagated clocks (ps)
     - -181.0 / -76,307
   * - utilization
     - 0.541

Insertion delay is over the 350 ps budget, and the worst paths end on clock-gate enables, whose CLK pins the tree
clocks about 260 ps before the flops they gate. Both need the tree tuned (gates driven from deeper in the tree,
the SRAM clock pins hung on the register tree) before timing repair after the tree is worth running. Hold was not
looked at.
