Engine placement at FWD_DEPTH 8
===============================

The engine was rebuilt from synthesis at FWD_DEPTH = 8 (commit eb3b0ef and the SDC change of the CI commit) with
the flow of runs/engine-place-2.rst, eight threads.

The first attempt stopped at the end of global placement::

    Error: place_gp.tcl, 26 check_setup is not clean, see .../reports/check_setup.rpt
    Warning: There are 20 unconstrained endpoints.
      u_find.vertex_handle[7]$_DFFE_PP_/SI
      ...

These are the SI pins at the head of each of the 20 chains, stitched in this stage. The functional SDC cut every
path from ``scan_in``, so after stitching nothing constrained them. The engine's SDC now keeps the 300 ps input delay
on the scan inputs without a cut, which the short path from the west pins meets. The top's SDC replaces its cut
with a two-cycle multicycle path from ``scan_in`` (the reason is in the SDC). The second attempt passed.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-place-2 (FWD_DEPTH 16)
     - this run (FWD_DEPTH 8)
   * - cells after synthesis
     - 40,876
     - 33,845
   * - flops in chains
     - 5,327
     - 4,932 (20 chains, longest 250)
   * - core (um)
     - 142.992 x 118.800
     - 134.784 x 112.320
   * - cells after placement
     - -
     - 34,421 (34 SLVT, 0.1%)
   * - cell area after placement (um2)
     - 5,889
     - 4,873
   * - utilization
     - 0.524
     - 0.520
   * - functional WNS / TNS at SS (ps)
     - -6.2 / -47.9
     - +17.8 / 0
   * - shift WNS at SS (ps)
     - +747.9
     - +711.9
   * - floorplan check
     - 17 of 17
     - 17 of 17

The worst functional path is now a bounded crossing (the registered core reset into the ring slice's status
synchronizer, 1.0 ns maximum delay), and the worst core_clk path has more slack than that. The early sign-off run on
the globally placed database passes lock, placement (taps), sdc, constrained and exceptions once the partition's
port budgets were added to signoff/ufd_engine.toml.

Not checked: hold and clock skew (no clock tree), routing, and timing at FF.
