First synthesis at FWD_DEPTH = 16
==================================

Both levels were synthesized from the RTL at the default forwarding depth (FWD_DEPTH = 16) with the flow's yosys
script: read_slang, generic synthesis without ABC, DFFHQx4 barred, flops mapped from the SS LVT library and logic
by ABC's delay script against LVT and RVT at SS with a 1,111 ps target. The engine's file list needed
rtl/ufd_handle_decode.sv and rtl/ufd_neighbours.sv, which designs/ufd_engine.json and design.json did not list at the
time, so both runs passed the list on the make command line (``ufd_engine_RTL=...``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - after scan swap (um2)
   * - ufd_engine
     - 43,436
     - 5,237 (5,050 core_clk, 187 ring_clk)
     - 107
     - 5,596
     - 5,978
   * - warta_ufd (engines as black boxes)
     - 14,683
     - 5,021
     - 39
     - 2,275
     -

The engine is 81% over the 24,000 cells planned, so its core comes out at 145.2 x 121.0 um instead of about
123 x 102 um, and the top at about 638 x 287 um. The forwarding depth is the lever for this. The top is close to the
15,000 cells planned.

Engine synthesis takes about 4.5 minutes, most of it in ABC. The 5,050 core_clk flops fit 19 chains of at most
266 flops, under the limit of 300.
