Top of the clean-checkout make signoff, through global routing
==============================================================

``make signoff THREADS=12`` on a clean clone of 4df2ae3 built the engine of runs/engine-route-5.rst and then this
top. Its stage inputs are those of runs/top-route-7.rst (7138eea); only the engine under it is new. The run was
stopped in detailed routing, which on this machine takes about twice as long as on the machine of
runs/top-route-7.rst, so that the records could land; ``make signoff`` resumes it from the saved global-route
database when it is run again in the same folder with the same inputs.

Stage times: synthesis 22 s, scan 11 s, floorplan 12 s, grid 226 s, global placement 173 s, placement 316 s, tree
563 s, global route and repair 1,913 s.

Against runs/top-route-7.rst
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/top-route-7.rst
     - this build
   * - setup / hold after placement and the tree (ps, placement estimate)
     - +17.21 / +9.83
     - +10.21 / +9.62
   * - pin buffers, tree stage
     - 167
     - 167
   * - repair at the tree stage
     - 268 fanout violations, 12 long wires, 673 buffers; 304 hold buffers
     - 262 fanout violations, 18 long wires, 669 buffers; 272 hold buffers
   * - partition clock pins after the tree (ps, SS, placement estimate)
     - 242.2 to 372.0
     - 236.1 to 372.0
   * - global route overflow, wire length
     - 0, 977,064 um
     - 0, 977,807 um
   * - setup before / after repair on the global routes (ps)
     - -100.27 / +1.54
     - -136.77 / +2.00
   * - repair on the global routes
     - 617 slew violations, 134 long wires, 972 buffers
     - 601 slew violations, 148 long wires, 992 buffers
   * - hold after repair on the global routes (ps)
     - -10.56 (TNS -31.96)
     - -32.84 (TNS -45.76), 19 hold buffers, RSZ-0064
   * - cells, SLVT share, cell area
     - 26,712, 6.1%, 4,180.2 um2
     - 26,797, 6.1%, 4,182.6 um2

The top reproduces runs/top-route-7.rst within the spread that a slightly different engine view gives, except for
hold on the global routes. Hold repair there started at -43.5 ps on ``g_link[0].u_edge_link.skid_data[62]/D`` and
stopped at -32.8 ps. In runs/top-route-6.rst a -11.3 ps hold figure on the global routes read +5.0 ps at FF on the
extracted routes, and the ECO stage repairs hold at FF on those; whether this one closes there is not known from this
run.

Detailed routing
----------------

Detailed routing started at 12 threads, with a CI run of 20 minutes beside it in two stretches. The first pass
took 55 minutes and left 17,508 violations (16,544 in runs/top-route-7.rst); the second stood at 8,734 at 60% of
its work, 35 minutes later, when the run was stopped. Memory stayed under 18 GB. The 5_groute database and its
stamp are kept in the run's build folder; nothing after global routing was written.
