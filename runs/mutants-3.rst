Top mutant survivors
====================

The top's sign-off mutant run on the RTL of commit 3226d71 left six survivors. We read each of them in the RTL and
looked for what it changes at the top's ports and in which state. One is equivalent, four change only cycle counts
on the bench's stimulus, and one is observable in a state that the bench never reaches, so it needs a better test.
Survivor 1 also has an observable corner that the bench does not reach.

Probes were bound into a copy of the RTL and bench of 3226d71 and counted the state each mutant needs in the twelve
bench runs, summed over the eight engines unless an engine is named. Survivors 1 and 4 were also applied by hand
and the twelve runs repeated. Survivor 1 was applied to every engine, which is stricter than the draw. Survivor 4
was applied to ``u_engine3`` alone.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
     - state the mutant needs, in the twelve runs
   * - 1, ``ufd_union.sv:277``
     - ``result_root`` size bit 9 set after every commit
     - timing on the bench, one observable corner
     - union with ``x`` taken from the last result, 15,992 times; a stored size that wraps to 1, never
   * - 4, ``ufd_find.sv:356``
     - a merge-walk G write that shares a union root's new entry is not loaded into it
     - timing only
     - shared entry with the write going, 87 times (13 in engine 3)
   * - 16, ``ufd_link_stage.sv:49``
     - ``in_ready`` of the engine 2 map link high in reset
     - equivalent
     - engine 2 offers a map beat while the top is in reset, 6 times
   * - 92, ``ufd_loader.sv:203``
     - bits 32 to 35 always count as set in the one-defect test
     - timing only
     - as in mutants-2.rst
   * - 98, ``ufd_union.sv:250``
     - ``hold`` never asserted
     - observable
     - a hold with U1 empty, never (4 holds, each with a step in U1)
   * - 100, ``ufd_union.sv:253``
     - the root of ``x`` wins every union of equal sizes
     - timing only
     - as in mutants-2.rst

Equivalent survivor
-------------------

Survivor 16 makes ``in_ready`` of ``g_link[2].u_edge_link`` read 1 during the core reset and in the first cycle
after it. The top's registers enter the reset two cycles before the engines, so engine 2 can still be streaming a
map while the link is held in reset. That happened 6 times in the core_reset and scan_reset runs. The mutant lets
engine 2 hand over up to two beats in those cycles. The link drops them because its ``out_valid`` is held low, and
engine 2 then enters its own reset, which clears the streamer, the phase and the counters. Windows and maps in
flight are lost in both designs, as doc/interface.rst requires. After the release, engine 2 is still in reset in the
one extra cycle of high ready, so it offers no beat. The only difference is engine state in two cycles before it is
reset, which no port shows except a ring read of engine 2 that lands in exactly those two cycles.

Timing only
-----------

- In survivor 1, the stored size of a merged root gains up to 512 at every union whose ``x`` comes from the last
  result. Size is read only by the union's weighted choice and by the untouched test in ``ufd_growth.sv``. On the
  bench the change moves only the choice of root, as survivor 100 does, and all twelve runs pass with the mutant in
  every engine (the workload mean stays at 380 cycles). Stored sizes wrapped past 2,047 in 248 unions, and none
  came to exactly 1. A root of even parity whose size wraps to 1 would pass the untouched test, be left out of the
  next list and lose growth on its edges if the cluster became odd again. We did not build a case for this. It
  would need a long chain of unions that ends on one exact sum.
- In survivor 4, read at the RTL, write ``j`` would still load the G group of the entry but leave its data out, so
  the entry would drain zero growth bits. Applied that way to ``u_engine3``, the bench fails 7 of 12 runs on map
  beats (workload window 3, ``v578.e2=0``). The survivor therefore behaves as if the shared term in ``g_load`` were
  removed as well, and with both terms removed all twelve runs pass. The merge walk's G write then never reaches the
  window. In the merge phase that write carries the growth bits unchanged and clears the fusion bits, so the bank
  keeps stale fusion bits. The next merge walk repeats those unions, and they commit as same-root steps. Maps and
  ROUNDS stay the same, and only the merge phases take longer.
- Survivors 92 and 100 are those analysed in mutants-2.rst. Neither ``ufd_loader.sv`` nor ``ufd_union.sv`` has
  changed since, so the arguments still hold. The figures there were measured on b012456 and were not measured
  again on 3226d71.

Observable
----------

Survivor 98 removes the hold of a step that is ready in U2 but finds too little room in the window. The squash
still moves ``queue_issue`` past the head, and ``u2_valid`` then loads ``u1_valid`` in place of 1. With a step in U1
the register gate keeps U2 and the result is the same. With U1 empty the head step leaves the pipeline and is never
issued again. ``queue_head`` then stays one commit short, so ``union_idle`` never rises and the engine stops in the
merge phase. The one exception is a later squash that issues a committed step again, and then the union is skipped
and the map can differ. Either way the result is visible at the map port. U1 is always empty in the cycle after a
hold, so a window that stays short of room for two cycles is enough. The bench reaches the hold only 4 times (dense 1,
formats 2, out_of_order 1), each for a single cycle with a step in U1. A case is needed that keeps the forwarding
window full during a merge phase, with more unions than the window can take.

Not checked
-----------

- The consequence of survivor 98 rests on reading only. No run reached the state, and the hang and the skipped union
  were not simulated.
- Survivor 16 rests on reading, with the state counted. The mutant was not simulated.
- For survivor 4 we did not look at how the netlist shares the term. The variant with both terms removed is an
  inference from the survivor passing.
- For survivors 1 and 4 only bench pass or fail was compared, not outputs cycle by cycle. The wrap of a size to 1
  in survivor 1 is argued, not reached.
- The mutant check of the sign-off was not run again.
