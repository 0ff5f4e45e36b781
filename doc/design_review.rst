Design review
=============

The plan was reviewed before design work by readers who had no part in it, each working concrete cases through it
(ordinary operation, limits and mode changes, budgets). A second reading of the plan against the requirements gave
cases S1 to S5. Every finding R1 to S5 holds for the plan as first written, and each is covered by the named test or
run. Cases T1 to T8 come from a review of the top's second clock structure, scan order and floorplan
(runs/top-route-2.rst), worked on the tree's database of that build with the hold cells taken out in memory. Cases
U1 to U7 come from a reading of the top's third clock structure (clock routes first, M7 across the south row,
balance per corner) against the requirements, doc/plan.rst and doc/clock_plan.rst only, before the top's rebuild. Bench runs are named by their plusargs (``test=NAME``), model checks by their file.


.. list-table::
   :header-rows: 1
   :widths: 32 8 36 24

   * - failing case
     - severity
     - fix
     - covered by
   * - R1. Two expansions of neighbours both read an owned edge at zero growth, so a fusion is lost and a vertex is pushed twice
     - serious
     - An expansion updates its records in the cycle after they register, and the late compare hands the write to the next one (S4). A next-list flag per vertex drops a second push (S3).
     - ``model/pipeline.m``; runs ``adjacent``, ``dense``, ``full``
   * - R2. The early window compare misses a write issued in its own cycle, and a slot that drains and refills changes the result
     - serious
     - A read returns the youngest write issued up to its SRAM cycle. The early compare captures its data, and the late compare covers the arbitration and SRAM cycles.
     - ``model/pipeline.m``; run ``adjacent``
   * - R3. Two unions that learn one root out of order lose a merge
     - serious
     - Unions commit in issue order, and each reads its roots after the previous commit is in the window.
     - ``model/pipeline.m`` at five vertices; run ``adjacent``
   * - R4. Fusions raised in a growth phase have no storage, and a bounded queue deadlocks
     - serious
     - A fusion bit per owned edge in the record, and a merge walk over the same list.
     - runs ``dense``, ``full``
   * - R5. Eight single-read banks cannot sustain one expansion a cycle when one root is read for every expansion
     - serious
     - An expansion reads its record and its three owners in one cycle. The root status comes from a find that runs ahead of issue, with an 8-entry root status cache.
     - run ``workload`` (``expansions_per_cycle``)
   * - R6. Unions on one root serialize at five or more cycles each
     - serious
     - A union whose first vertex is that of the previous one takes the root from the result register.
     - run ``workload`` (``window_cycles``); run ``adjacent``
   * - R7. Streaming from the banks makes the shared output link the bottleneck
     - serious
     - The map is packed into the list macros during the clear pass and sent at two words a cycle.
     - run ``workload``
   * - R8. Gated flops with a synchronous reset keep stale values after a reset or a scan shift
     - serious
     - Every clock gate's enable is forced on during its domain's reset.
     - runs ``scan_reset``, ``core_reset``; ``make reset-sim`` (Icarus, four-state, on the RTL as Yosys elaborates
       it, from power-on only; it found ``edge_last`` unknown after reset, fixed in the streamer)
   * - R9. The loader's list overflows on the largest window with every vertex a defect
     - minor
     - A push that finds the list full is dropped, and the next round scans every vertex of the window. This covers the loader's list too.
     - run ``full``
   * - R10. One list word a cycle halves the rate of a full step
     - minor
     - A six-entry push staging register. The rate is stated in the plan.
     - run ``workload`` (``expansions_per_cycle``)
   * - R11. Link stages in the channels contradict plain channels
     - minor
     - Every link stage sits in the south strip.
     - the floorplan check (no flop in a channel)
   * - S1. A path-compression write rewrites a whole record and erases growth made by an expansion
     - serious
     - Records are written by field group with the bank's write mask, and compression writes only the parent.
     - ``model/pipeline.m`` with a preset four-vertex chain; run ``workload``
   * - S2. A union commits odd plus odd with the stale parity of a root read before an earlier union
     - serious
     - A union reads its roots after the previous commit is in the window and commits from that read.
     - ``model/pipeline.m``; run ``adjacent``
   * - S3. An expansion pushes neighbours whose on-list flags lie in records it does not read, so a vertex is listed twice
     - serious
     - The on-list flags are flops outside the records, one array per bank, tested and set for all seven vertices.
     - runs ``dense``, ``full``, ``adjacent``
   * - S4. The in-flight record stall holds ordinary growth to about 0.4 expansions a cycle
     - serious
     - No in-flight table. Records are updated in the cycle after they register and forwarded to the next expansion.
     - run ``workload`` (``expansions_per_cycle``); run ``adjacent``
   * - S5. Three owned edges per vertex leave no slot for code-boundary edges
     - serious
     - A boundary edge is owned in the slot whose neighbour is missing, and the two boundary edges of one vertex are merged.
     - the reference model's graph self-test
   * - T1. Partition outputs into the south row's link stages miss hold at FF before repair (38 endpoints, worst -3.4 ps at ``u_engine2/edge_data[102]``), because the partitions' tree and the top's tree part at the clock pin and the 5% derate on about 300 ps of unshared clock path costs about 30 ps
     - serious
     - Closed on the routed top of runs/top-route-4.rst: flat hold from the partitions into the top is +7.0 ps at FF (runs/reports/flat_timing_func_FF.txt), with each link stage on its partition's column node (U2).
     - flat timing at FF on the routed top; the top's sign-off run
   * - T2. A link stage's skid and output registers miss hold at FF before repair (58 endpoints in ``g_link[1].u_edge_link``, worst -4.8 ps), because the stage's two clock gates hang on opposite halves of the top's tree
     - serious
     - The bisection never parts a link stage's gates and tap, and the stage hangs on one branch of its own (flow/warta_ufd/clock_partitions.tcl).
     - the tree stage's log of runs/top-route-3.rst; the top's sign-off run
   * - T3. The run record named scan and port paths as the only hold misses before repair
     - serious (record)
     - runs/top-route-2.rst gives the breakdown by source and sink.
     - this review
   * - T4. Balancing on the mean of SS and FF leaves every group late at SS (6 to 33 ps) and early at FF (13 to 34 ps) against its partition, which the log does not show
     - serious until judged after routing
     - The balance works on each corner separately and prints both offsets. Open: groups stay up to 30.4 ps off at SS and 26.3 ps at FF, over the 20 ps bound, because the two trees scale differently between the corners (U4).
     - the tree stage's log of runs/top-route-3.rst; flat timing at SS and FF on the routed top
   * - T5. The partition latency at FF is scaled from SS by the views' clock tree paths, about 7 ps later than the partition's own FF report
     - minor
     - The tree stage times the partition's netlist and parasitics at FF in a session of its own (162.5 ps in runs/top-route-3.rst). Open: the SS and FF figures differ in the clock port's driver (U3).
     - ``make clocks-ufd_engine`` at FF
   * - T6. The arrivals report counts both clock pins of every partition under each clock
     - minor
     - Closed in our own report: ``make clocks-warta_ufd`` lists each partition clock pin's arrival under its own clock (runs/reports/top_clocks.txt); ``report_clock_arrivals`` is no longer read for it.
     - ``make clocks-warta_ufd``
   * - T7. The link stages' ungated handshake flops sit under taps aimed at the partitions' mean, not at their own partition
     - minor
     - Each link stage's ungated registers have a tap of their own aimed at their partition (flow/warta_ufd/clock.tcl).
     - the tree stage's log of runs/top-route-3.rst; the top's sign-off run
   * - T8. The top's own scan pins stand at 48 to 74 um on the west edge, above the 36 um strip that holds their flops (49.5 to 75.7 um over the 44 um strip since 9d391db)
     - minor
     - None needed: routing converged. The floorplan notes no longer say the pins face the strip.
     - the top's routing
   * - U1. The balance rests on global routes, and in the previous build detailed routing made the north pins about 100 ps later than their global routes; if the north wire detours again in detailed routing, crossing skew reaches about 123 ps
     - serious
     - Confirmed on the routed tops of runs/top-route-4.rst and runs/top-route-5.rst: after detailed routing the core_clk partition pins lie at 210.2 to 250.7 ps and 217.6 to 264.4 ps at SS, against 235.2 to 240.8 ps and 250.9 to 265.4 ps where they were balanced, and the top's registers skew by 90.9 ps and 130.8 ps. Since runs/top-route-6.rst the ECO stage balances the partition pins again on the extracted routes by flavour swaps (34.5 ps of spread after routing, 15.6 ps after the balance; top register skew 114.5 ps, crossing skew 121.4 ps at SS). Open: the top's registers keep the tree stage's aim, since the port budgets follow their mean, and the latest pin (258.9 ps) stays over the 245 ps budget.
     - clock report and flat timing on the routed top (runs/top-route-3.rst to runs/top-route-6.rst)
   * - U2. The top's trees and the partitions' tree share only the pin buffer, so the 5% derate falls on about 390 ps of unshared path on every boundary path (about 39 ps of setup at SS, 25 ps of hold at FF)
     - serious
     - Done in the flow (each link stage on its partition's column node). On the routed top, flat hold across the boundary is met both ways at FF (+7.0 ps engine to top, +57.6 ps top to engine); flat setup from the top into the partitions misses by 49.9 ps at SS for another cause, the top's weak drivers on partition inputs (runs/top-route-4.rst).
     - the top's sign-off run and flat timing at SS and FF
   * - U3. The partition's SS latency comes from the views with a driving cell on the clock port and its FF latency from the netlist without one, so the corner ratio the balance uses is partly an artifact
     - minor
     - Closed: the SS latency comes from the views' arrivals report, which flow/stages/abstract.tcl writes with ``set_driving_cell`` disabled, and the FF latency from the partition's netlist timed with it disabled in the same way (flow/warta_ufd/clock_partitions.tcl); runs/top-route-4.rst logs 232.2 ps (SS) and 154.7 ps (FF).
     - flat timing at SS and FF against the views' latencies
   * - U4. Groups left late at SS and early at FF make top-to-partition paths lose at both corners, and the end BUFx2 moves the corners further apart
     - minor
     - Open: aim each group from its slack on both sides and use the BUFx2 as a fine step only.
     - the tree stage's group offsets; hold at FF before repair into the partitions
   * - U5. The top's port stages are aimed at the partitions' mean, which only the link stages need, and that late clock eats the margin to the ``edge_*`` pins
     - minor
     - Open: aim ``u_edge_port`` and ``u_syn_port`` between their collect and pin paths.
     - ``edge_*`` output paths in the top's sign-off run
   * - U6. ``ring_clk`` pins arrive over the 245 ps pin budget of doc/plan.rst, which was stated for every partition pin
     - minor
     - Closed: the ring clock has its own budgets since 30cd7cb (150 ps inside a partition, 445 ps to the pins); the routed top's ring pins lie at 351.4 to 379.2 ps at SS (``make clocks-warta_ufd``, runs/reports/top_clocks.txt).
     - ``make clocks-warta_ufd``
   * - U7. Shift-mode hold between top groups is not reported by the tree stage, though chains are stitched before the groups exist
     - minor
     - The top's sign-off run times shift mode at FF on the routed top: one endpoint misses by 0.46 ps, the same one as in the functional mode (runs/reports/top_signoff.txt); chains are not yet ordered by group.
     - the top's sign-off run in shift mode; hold cells against 8% of area
