The top with correlated layer capacitance, a port-stage hold margin and centred leaf buffers
==========================================================================================

runs/top-route-11.rst left four misses at the top's sign-off whose causes were read from its final database:

- Hold at FF, -6.78 ps on 52 endpoints, all from ``u_syn_port``'s skid registers into ``g_link[0].u_syn_link``.
  The global routes had read +10.00 ps on them, so routing and extraction took 16.8 ps from that class.
- Slew at SS, 60 pins over, worst 388.5 ps, nearly all at the end of 120 to 160 um of M3 or M5 down a channel.
  The global routes had those nets on the same layers and estimated them under the limit. The extracted
  capacitance of single-layer nets read a median of 1.07 times the platform's figure on M3, 1.19 on M4, 1.31 on M5
  and 1.40 on M6.
- Clock slew at TT, 14 pins over 60 ps, worst 98.7 ps, below leaf buffers that stood at one end of their clusters
  (41 um of M2 and M3 below ``g_link[5]``'s output gate).
- Routing, 84 markers in the sign-off check. The gcell origin on the south row's edge moved the markers from
  ``u_engine0``'s south-west corner to ``u_engine1``'s and ``u_engine2``'s south-east corners.

Fixes (flow/warta_ufd/route.tcl and flow/warta_ufd/clock.tcl):

- Estimates on the global routes scale the capacitance of M3 to M6 by those medians, and repair on the global routes
  keeps 30% slew margin instead of 20% (doc/floorplan_notes.rst, Top repeaters).
- The delay-cell round of the global-route stage mends endpoints under 10 ps as before, and those reached from the
  port stages (``u_syn_port``, ``u_edge_port``) up to 25 ps (doc/floorplan_notes.rst, Top hold). A first try with
  25 ps on every endpoint found 5,134 endpoints in the resizer's second round and was stopped.
- After the tree builder, a leaf buffer whose furthest sink is more than 15 um away moves to the centre of its
  sinks (doc/clock_plan.rst, Top tree). 70 moved.
- The global router's grid starts on the die's origin again.

Build: the scripts of f213ea9 with these changes, from the placement of runs/clean-signoff-1.rst (the placement
stages read none of the changed files), on that run's engine views, at 14 threads from the tree on. The engine is
not rebuilt.

Tree and global routes
----------------------

.. list-table:: Top after the tree stage and the global-route stage
   :header-rows: 1

   * - quantity
     - runs/top-route-11.rst
     - this build
   * - setup / hold after the tree's repair, placement estimate (ps)
     - +6.43 / +9.56
     - +2.47 / +9.93
   * - global routes before repair, setup / hold (ps)
     - not recorded
     - -94.88 / -52.81
   * - repair on the global routes, slew violations fixed, buffers
     - 489, 696
     - 1,084, 1,310
   * - setup after repair (ps)
     - +15.27
     - +3.43
   * - hold after the first round (ps)
     - -14.13
     - -10.67
   * - delay cells, hold after them (ps)
     - 6, +10.00
     - 264, +10.01
   * - wire length (um), overflow
     - 950,399, 0
     - 924,977, 0
   * - instances, cell area (um2)
     - 38,357, 4,223.5
     - 39,477, 4,329.0

With the heavier capacitance the global routes read setup 11.8 ps lower after repair, which is expected to come
closer to the extracted figure (+12.03 ps at sign-off in runs/top-route-11.rst). Of the 264 delay cells, 116 and 101
went on the scan inputs of ``u_syn_port``'s and ``u_edge_port``'s own skid registers, whose shift paths are timed
in the functional session with the scan enable free, 38 on ``g_link[*].u_syn_link.in_data`` and 9 elsewhere.
The cells on the scan inputs were not aimed at and cost about 0.2% of the top's cell area. No slew or capacitance
miss is left on the global routes.

Detailed routing started at 19:10 on 14 threads. Its figures, the ECO stage's and the sign-off run follow below
when they are in.
