The top with output pin buffers, the gcell grid on the south row and a second hold round, judged on the global routes
===================================================================================================================

runs/clean-signoff-1.rst left the top with three misses whose causes were read from its reports:

- Hold at FF, -16.4 ps on 47 endpoints at sign-off (-18.4 ps in flat timing). Every failing path has 300 ps or more
  of setup slack at SS. Hold repair on the global routes had stopped after four buffers (RSZ-0064).
- Slew at SS, 86 pins over, worst 445 ps, nearly all the first cell after a north-row partition output that the
  partition's own driver takes about 130 um down a channel or across the south row.
- Routing, 52 markers after routing, 33 of them at the south row's corners with the strip, where the row's edge
  (y = 46.272 um) lies 0.102 um past a 0.57 um gcell boundary.

Fixes, all in the top's route settings (flow/warta_ufd/route.tcl) and one hook in flow/stages/groute.tcl:

- Partition outputs whose furthest load lies more than 40 um away get a BUFx6f of the top 1.6 um outside their
  edge, as inputs already had (doc/floorplan_notes.rst, Top repeaters).
- Every first global route of the top starts its grid at (0, 102) dbu, on the south row's edge
  (``GRT-0023 Grid origin: (0, 102)``). The rows cannot move onto the grid themselves, because rows 127.68 um apart
  would put the north row's VDD pins 1.92 um off the south row's on the M8 pitch.
- The global-route stage runs hold repair a second time on the legalised and re-routed database and puts HB2xp67
  delay cells in front of the endpoints that stay under the 10 ps margin (doc/floorplan_notes.rst, Top hold).

Build: the scripts of 636732e with these changes, from the placement of runs/clean-signoff-1.rst (the placement
stages read none of the changed files), on that run's engine views, at 8 threads for the tree and 10 for the
global route. The engine is not rebuilt.

Hold buffers on the routed database
-----------------------------------

Tried first, on a copy of runs/clean-signoff-1.rst's routed database (4 threads): repair_timing -hold on the
extracted parasitics took the hold endpoints under 10 ps from 133 to one at -3.9 ps with 132 new cells, which were
legalised with every other cell locked. The incremental detailed route then assigned tracks for the whole design
again and its first pass stood at 770 violations after 40% and 28 minutes, when it stopped with
``[ERROR DRT-1231] Pin g_link\[2\].u_syn_link.skid_data\[124\]/SE does not have access point``, a pin of a cell
that the repair had not touched. A second try would have repeated the whole pass. Routing a hold ECO on the top costs
about as much as its first routing, so hold is now settled on the global routes.

Tree and global routes
----------------------

.. list-table:: Top after the tree stage and the global-route stage
   :header-rows: 1

   * - quantity
     - runs/clean-signoff-1.rst
     - this build
   * - pin buffers, inputs / outputs
     - 156 / 0
     - 156 / 894
   * - setup / hold after the tree's repair, placement estimate (ps)
     - +9.95 / +9.13
     - +6.43 / +9.56
   * - global routes, wire length (um), overflow
     - 932,297, 0
     - 950,399, 0
   * - repair on the global routes, slew violations fixed, buffers
     - 392, 599
     - 489, 696
   * - setup after repair (ps)
     - +4.34
     - +15.27
   * - hold after the first round (ps)
     - -22.51 (TNS -254.6)
     - -14.13 (TNS -79.8)
   * - hold after the second round and six delay cells (ps)
     - not run
     - +10.00 (TNS 0)
   * - instances, cell area (um2)
     - 37,443, 4,077.4
     - 38,357, 4,223.5

The second round found nine endpoints under the margin, inserted no buffer that stayed, and left -14.13 ps on
``g_link[2].u_edge_link.skid_data[125]/D``. The six endpoints that took a delay cell all capture from a
partition output (``u_engine1`` and ``u_engine2`` into their link stages' skid registers). With the output buffers
setup after the tree's repair read 3.5 ps worse on the placement estimate and 10.9 ps better after repair on the
global routes. A scratch run of the second round on the first try's database with a full global route in place of
the incremental one left one endpoint, mended by one delay cell to +10.01 ps.

Detailed routing
----------------

A first try of this build without the second hold round reached 28,299 violations after detailed routing's first
pass at 10 threads (25,303 in runs/clean-signoff-1.rst) and was stopped to add it. The build with it routed at 14
threads. It ended its tenth pass with 94 markers, and the ECO and final stages then ran. The sign-off run and
the own checks of this build had not finished when this record was written.

.. list-table:: Detailed routing, violations after each pass
   :header-rows: 1

   * - pass
     - runs/clean-signoff-1.rst (10 threads)
     - this build (14 threads)
   * - 1
     - 25,303
     - 28,165
   * - 2
     - 7,138
     - 8,578
   * - 3
     - 5,975
     - 7,344
   * - 4
     - 1,050
     - 1,684
   * - 5
     - 395
     - 805
   * - 6
     - 194
     - 466

The first passes took about as long as before (1 h 15 min for two passes at 14 threads against 1 h 20 min at 10).
Passes 7 to 10 left 180, 145, 94 and 94. The 914 more cells and the longer wires leave more violations in each
pass than before.

After routing
-------------

.. list-table:: Routed top, extracted, func mode with the scan enable free (reports/5_eco.rpt)
   :header-rows: 1

   * - quantity
     - runs/clean-signoff-1.rst
     - this build
   * - router markers
     - 52 (33 at the south row's edge)
     - 94 (56 at y = 45.9 to 46.4 um, most at x = 303 to 304 um)
   * - setup at SS after the ECO stage (ps)
     - +2.7
     - +12.03
   * - hold at FF after the ECO stage (ps)
     - -16.4 (47 endpoints)
     - -6.78 (52 endpoints, TNS -161.0)
   * - shift mode, hold at FF (ps)
     - met
     - +5.67
   * - top registers at SS before the balance (ps)
     - 434.2 to 531.0 (96.8)
     - 440.0 to 520.8 (80.8)

The gcell origin did not clear the south row's edge: more markers stand there than before (56 against 33), so it
should be taken out of the flow and the cause at that edge is open again. The second hold round took the routed hold
from -16.4 to -6.8 ps but not to zero, so 10 ps of margin on the global routes is not enough on these paths. The
top's registers spread 16 ps less.

Sign-off and own checks
-----------------------

``signoff run signoff/warta_ufd.toml`` on this build (the engine's views and sign-off of runs/clean-signoff-1.rst),
1,400 s: SIGNOFF FAIL, 23 checks passed; open routing, lvs, slack, clocks and electrical; record failed only on
``cell_area_um2`` (4,223.5 against the recorded 4,077.4, since design.json keeps runs/clean-signoff-1.rst's figure).
Setup +12.03 ps at SS, DRC, IR, power, mutants, equiv, gatesim and crossings passed.

.. list-table:: Sign-off of this build against runs/clean-signoff-1.rst
   :header-rows: 1

   * - item
     - runs/clean-signoff-1.rst
     - this build
   * - hold at FF, both modes
     - -16.4 ps, 47 endpoints
     - -6.78 ps, 52 endpoints (TNS -161 ps), ``u_syn_port.skid_data[97]`` to ``g_link[0].u_syn_link.in_data[97]``
   * - slew at SS / TT / FF (pins over 320 ps)
     - 86 / 27 / 17, worst 445 ps
     - 60 / 30 / 25, worst 388.5 ps on ``place14739/A``
   * - clock slew at TT (pins over 60 ps)
     - 6, worst 91.8 ps
     - 14, worst 98.7 ps on ``g_link[5].u_edge_link.out_data[15]/CLK``
   * - routing markers, LVS shorts
     - 45 in the sign-off routing check, 6 shorts
     - 84 in the sign-off routing check, 14 shorts
   * - setup at SS
     - +2.7 ps
     - +12.03 ps

Own checks on this build (the chain stopped with the session after three of them):

- clocks-warta_ufd: FAIL, the top's core_clk registers skew by 80.9 ps at SS and 92.0 ps at FF against 80 (96.8 and
  87.9 before); partition pins 219.8 to 229.9 ps at SS and 158.4 to 170.1 ps at FF, within 245.
- clocks-flat: FAIL at SS, crossing skew 128.6 ps against 100 (131.7 before), ``g_link[4].u_edge_link.in_ready`` to
  ``u_engine4``'s streamer output gate; FF passes (95.1 ps). Flat insertion 528.6 ps at SS, within 595.
- flat-timing: func SS met (setup +3.0, hold +11.2 ps), func FF hold -6.8 ps (TNS -161.0), shift SS met; shift FF
  did not run. targets-warta_ufd, scan-shift-warta_ufd and ir-sum did not run.

Reading of the misses
---------------------

- Routing. The sign-off markers sit at the partitions' corners and edges where channel wires turn into the strip:
  34 at ``u_engine1``'s south-east corner (x = 303 to 304 um, y = 45.9 to 46.3 um; 8 there before), 17 at
  ``u_engine2``'s (x = 454 um; none before), 12 on the west and east edges of ``u_engine0`` and ``u_engine1`` at
  y = 50 to 65 um, and 5 at x = 445.5 um in the strip; the 12 at ``u_engine0``'s south-west corner of the build
  before are gone. The gcell origin moved the markers from one corner to others and did not lower them.
- Slew. All 58 pins over at SS in the flow's own read of the final database are at the end of long wires: 49 behind
  partition-output buffers or repeaters that run 120 to 160 um down a channel (on M3 or M5) to the strip or to the
  row channel, 3 behind scan inputs on the west edge, and 6 behind strip cells 70 to 146 um along the strip. The global routes had these nets on the same layers (net19944:
  151 um of M3 in its guides), and repair on them had left no slew miss: the estimate's capacitance is short.
  Against the extracted figures, nets with at least 85% of their length on one layer read a median of 1.02 times
  the platform's capacitance on M2, 1.07 on M3, 1.19 on M4, 1.31 on M5, 1.40 on M6 and 0.82 on M7, and the upper
  tenth of M3 1.35 times (net19944: 38.3 fF extracted for 146 um of M3).
- Clock slew. The worst leaf nets below the link stages' output gates span 41 um (``g_link[5]``'s out gate, 8 sinks
  from x = 319.8 to 361.2 um with the leaf buffer at one end, M2 and M3 without a non-default rule), twice the 20 um
  cluster diameter given to the tree builder.
- Hold: the global routes' +10.00 ps became -6.78 ps, 16.8 ps lost to routing and extraction on the port-to-link
  paths.
