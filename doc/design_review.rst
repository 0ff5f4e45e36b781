Design review
=============

The plan was reviewed before design work by readers who had no part in it, each working concrete cases through it
(ordinary operation, limits and mode changes, budgets). A second reading of the plan against the requirements gave
cases S1 to S5. Every finding below holds for the plan as first written, and each is covered by the named test or
run. Bench runs are named by their plusargs (``test=NAME``), model checks by their file.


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
