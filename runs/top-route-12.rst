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

Detailed routing
----------------

.. list-table:: Detailed routing, violations after each pass (14 threads)
   :header-rows: 1

   * - pass
     - runs/clean-signoff-1.rst
     - runs/top-route-11.rst
     - this build
   * - 1
     - 25,303
     - 28,165
     - 26,677
   * - 2
     - 7,138
     - 8,578
     - 7,486
   * - 3
     - 5,975
     - 7,344
     - 6,277
   * - 4
     - 1,050
     - 1,684
     - 1,033
   * - 5
     - 395
     - 805
     - 269
   * - 6
     - 194
     - 466
     - 135
   * - last
     - 52
     - 94
     - 48

Passes 7 to 11 left 86, 76, 68, 66 and 48. The stage took 12,964 s (3 h 36 min), the first pass about 40 minutes.

After routing
-------------

.. list-table:: ECO stage on the extracted routed top (reports/5_eco.rpt)
   :header-rows: 1

   * - quantity
     - runs/top-route-11.rst
     - this build
   * - func setup at SS before / after the ECO's swaps (ps)
     - +12.03 after
     - -11.14 (one endpoint) / +1.13
   * - func hold at FF before / after (ps)
     - -6.78 after (52 endpoints)
     - -1.74 (one endpoint) / +2.44
   * - shift hold at FF after (ps)
     - +5.67
     - +2.32
   * - swaps
     - not recorded here
     - 1 for setup, 1 for hold, none undone
   * - partition clock pins at SS after the balance (ps)
     - 219.8 to 229.9
     - 228.7 to 231.5
   * - top registers at SS before the balance (ps)
     - 440.0 to 520.8 (80.8)
     - 422.9 to 537.0 (114.1)

The hold class of the port stages is closed in the flow's own timing, and setup needed one swap. The top's
registers spread 33 ps more than in runs/top-route-11.rst: the latest stand in ``g_link[1]``'s registers (537.0 ps)
and the earliest in the top's own groups (422.9 ps). The cause is not yet read. The tree's groups are balanced on
the placement estimate, which this build did not change, so the 70 moved leaf buffers are the first suspect.

Sign-off and own checks
-----------------------

``signoff run signoff/warta_ufd.toml`` on this build, 1,493 s: SIGNOFF FAIL, 22 passed.

- slack: setup +1.13 ps at SS and hold +2.10 ps at FF in both modes, both met. The check fails only because the
  pending row for hold no longer matches a miss; that row is to be removed.
- electrical: slew 5 pins over at SS (60 before), worst ``place14645/A`` at 365.2 ps; 1 pin at TT and FF.
- clocks: clock slew 4 pins at TT (14 before), worst 70.1 ps on ``g_link[1].u_edge_link.out_data[9]/CLK``.
- routing 48 router markers, LVS 12 shorts (14 before).
- drc fails on two M4.S.2 markers at (185.86, 42.92) um in the strip, at the router markers there.
- record fails on the cell area (4,329 um2 against the recorded 4,077.4).

Own checks: flat-timing passes in both modes at SS and FF (first time on a routed top). targets-warta_ufd,
scan-shift-warta_ufd and ir-sum pass. clocks-warta_ufd fails on the top's register skew, 114.0 ps at SS and 96.3 ps
at FF against 80. clocks-flat fails on crossing skew, 143.5 ps at SS against 100 (84.4 ps at FF passes).

Hold, signal slew and clock slew improved at their causes. The register and crossing skews got worse, and the
DRC markers are new. Neither cause has been read yet.
