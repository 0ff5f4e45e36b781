First mutant runs
=================

Mutants joined the bench runs once all twelve runs passed (``signoff run --only lock,design,bench,mutants`` on both
levels, FWD_DEPTH 8, RTL of commit eb3b0ef).

The first run at the top, on the bench of commit 618ca9b, caught 25 of 30 over all modules (85% needed)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Two survivors then got tests in the bench (commit 8633bc3): a pacing check on every map (each further beat within
three cycles while ``edge_ready`` is high), which catches a streamer read-issue fault that opens a four-cycle gap,
and small adjacent windows steered by ``DISPATCH_MASK`` to one engine, which catch a union squash fault that shows
only there. The top then caught 27 of 30 over all modules and 18 of 20 in control logic, and the engine level passed
both draws.

.. list-table::
   :header-rows: 1

   * - survivor (top draw)
     - why no test catches it
   * - ``ufd_union.sv:277``, result root bit 9 stuck at 1 after a boundary or equal-root union
     - only changes which of two roots wins later unions; membership, parity and boundary flags, so the map and
       ROUNDS, stay the same. It changes timing, which the interface does not bound per window.
   * - ``ufd_find.sv:324``, one share term of the window's entry offer stuck at 0 (engine 3)
     - caught at FWD_DEPTH 16 by several cases; at depth 8 no case file window nor 180 random windows reached it.
       It may be unreachable with eight entries, which was not proved.
   * - ``ufd_link_stage.sv:49``, reset value of ``in_ready`` inverted
     - equivalent: it lasts only while the top's core reset holds, when the stage's output is held low too.

The engine-level draw passed with survivors in the growth unit (a root status cache pointer bit, the S1 bank
candidate under a stall), a ring counter's top bit, the list flush in control and the loader's empty test. They
are listed here as weaknesses of the bench for the next round of tests.

Other weaknesses seen while testing, none of which the bench judges:

- Windows of independent random defects (not the workload) cost about 3,100 cycles, because the merge walk waits for
  six free union requests when a window makes hundreds of unions.
- The union's wait for window room is reached only at FWD_DEPTH 8.
- The loader takes one cycle per defect plus one per beat with defects, about 25 cycles for a 2% window.
- Coverage is not measured yet.
