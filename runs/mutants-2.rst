Engine mutant survivors
=======================

The engine level's last whole sign-off run caught 28 of 30 mutants over all modules and 16 of 20 in control logic, and
left six survivors. We went through each of them in the RTL to find what it changes at the engine's ports and in
which state. None of them changes a map, a round count or a flag. Three are equivalent in every reachable state, two
change only timing that doc/interface.rst does not bound, and one is the top bit of a counter that no short run
reaches. The bench and the cases therefore stay as they are, and this record gives the reasons. The runs below used
the RTL and bench of commit a04d1db.

Each mutation was applied by hand to a copy of the RTL. For the comparison, the engine was replaced by a wrapper
that runs the original and the mutated engine side by side on the same inputs, with every register starting at
zero, and compares all their outputs in every core cycle of the twelve bench runs. Counters added to another copy
showed that the runs reach the state each mutant needs.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - runs with an output difference
     - state the mutant needs, as reached by the dense run
   * - 0, ``ufd_growth.sv:571``
     - ``staging_kept[5]`` reads slot ``(1 + staging_out) % 6``
     - none of 12
     - six handles staged, 43 cycles
   * - 27, ``ufd_growth.sv:676``
     - ``cache_next`` bit 0 stuck at 1
     - 4 of 12, ``edge_valid`` timing
     - fills into entries 4 to 7, 397
   * - 90, ``ufd_growth.sv:378``
     - ``s1_candidate_bank`` loads during a stall
     - none of 12
     - stall with a step in S1, 4,696 cycles
   * - 92, ``ufd_ring_slice.sv:101``
     - EXPANSIONS bit 15 stuck at 0
     - none of 12
     - not reached, EXPANSIONS stays below 32,768
   * - 103, ``ufd_engine_ctrl.sv:105``
     - ``list_flush`` also at the end of a merge walk
     - none of 12
     - end of a merge walk, 37
   * - 110, ``ufd_loader.sv:203``
     - bit 14 inverted in the first OR of the one-defect test
     - 11 of 12, ``syn_ready`` timing
     - bit 14 and one other defect left, twice (workload run)

Equivalent survivors
--------------------

- In survivor 0, only the slots below ``staging_count`` hold handles, and at most three stay after an output word.
  Slot 5 holds a handle only when the count is 6, and then a push of the same step has just written it. The value that
  ``staging_kept[5]`` carries is never read as a handle.
- In survivor 90, a stall clears ``s1_valid`` in its own cycle and S0 rests in the next, so a bank select loaded under
  a stall is replaced from S0 before ``s2_flag`` loads again, which it does only with a valid step and no stall.
- In survivor 103, a flush writes a list word only when the packer holds handles. The flush at the end of the growth
  phase empties the packer, because the phase ends only with an empty staging register and so no push arrives in that
  cycle. The merge walk pushes nothing, so the extra flush at its end never writes.

The sign-off prover left all three undecided within its minute. A proof would need the invariants above (an empty
packer in the merge phase, no valid S1 step in the cycle after a stall).

Timing only
-----------

- In survivor 27, single fills go to the odd entries only, so the cache keeps fewer roots. Parent and status do not
  change in a growth phase except by compression, so every entry stays right and only the hit rate falls. The maps,
  ROUNDS and EXPANSIONS are unchanged. The eleven dense windows take 64,749 cycles from first syndrome beat to last
  map beat in place of 64,343, and the workload mean stays at 415.
- In survivor 110, with bit 14 and one other defect left (bit 15 clear), the test reports one, and ``syn_ready`` rises
  a cycle early. The next beat is then accepted in the cycle in which the scan takes the last defect. Since the first
  list always takes a push, the scan advances in that cycle and decodes the defect with the old beat's round, so
  nothing is lost. With bit 14 clear and one other defect left the test reports two, and ready rises a cycle late. The
  workload mean goes from 415 to 419 cycles.

doc/interface.rst lets ``syn_ready`` rise and fall at any time within a window and bounds only the workload's mean
(800 cycles), so a check on either would be a bound that the specification does not give.

Long counter
------------

Survivor 92 makes EXPANSIONS wrap at 32,768. The counter checks already catch it once one engine passes 32,768
expansions between two reads, because the difference then jumps by 32,768 and exceeds GROWTH_CYCLES. A trial run
outside the bench sent windows of 12 rounds at 12% defects to engine 0 and read the counters after every eight. On
the mutant it failed at 228 us, after 42 s of simulation::

    BENCH FAIL [228145.000 ns, core 205166, ring 22814] long 4: engine 0 counted 39021 expansions in 15202 growth cycles

The same run passed on the RTL (277 us, 52.7 s). The best windows we found give 0.18 expansions per core cycle
(windows of 12 and 17 rounds at 3% to 15% defects), so such a run needs about 180,000 cycles and 1.7 times the
25 s that the twelve runs take together. We left it out of the bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - mutants check
   * - engine, last whole sign-off run
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 572 s
   * - engine, this bench
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 478 s
   * - top, after the first mutant runs
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     -
   * - top, this bench
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 1,352 s

The engine's draw and survivors are the same in both runs, since neither the RTL nor the bench changed. The bench,
coverage and mutants checks passed at both levels. The top's draw left the three survivors of the first mutant runs
and two in control logic, one of them in the same one-defect test of the loader as survivor 110.

Not checked
-----------

- The comparisons of 27 and 110 cover the bench's stimulus only.
- The equivalences are argued and simulated, not proved.
- The top's two survivors in control logic (``ufd_loader.sv:203``, an OR stuck at 1, and ``ufd_union.sv:253``) were
  not analysed.

Top survivors in control logic
------------------------------

The top's draw left two survivors in control logic, both in engine 1. Neither changes a map, a round count, an
expansion count or a flag. Both change only cycle counts. Of these, doc/interface.rst bounds only the workload's mean
and the pacing within a map, and neither survivor comes near either bound, so the bench and the cases stay as they
are for these two as well. The runs used commit b012456, whose RTL, bench and cases are those of a04d1db.

Each mutation was applied by hand to ``u_engine1`` in a copy of the RTL, and the original and the mutated top ran
side by side in the twelve bench runs. The bench drives and checks the original. The mutated top shares
``edge_ready`` and the ring and scan inputs. It takes the bench's syndrome offer while it has taken as many beats as
the original, and otherwise the beats that the original has already taken, in order, so that a late ``syn_ready``
neither loses nor repeats a beat. We compared every output in every core cycle, the map beats in transfer order, the
ring responses, and the window, round, expansion and growth-cycle events of every engine. Two unmutated tops in the
same wrapper showed no difference in any run. The state counts below were taken in the original engine 1.

.. list-table::
   :header-rows: 1

   * - survivor (top draw)
     - change
     - runs with a difference at the ports
     - state the mutant needs, as reached by the workload run
   * - 92, ``ufd_loader.sv:203``
     - bits 32 to 35 always count as set in the one-defect test
     - 11 of 12, ``syn_ready`` and map timing, ``GROWTH_CYCLES``
     - one defect left, outside bits 32 to 35, 41 times
   * - 100, ``ufd_union.sv:253``
     - the root of ``x`` wins every union of equal sizes
     - 10 of 12, map timing, ``GROWTH_CYCLES``
     - equal sizes with the larger handle as ``x``, 17 of 63 equal-size unions

In survivor 92, the pairwise tree of the one-defect test sees bits 32 to 35 (detectors 32 to 35 of the lower round)
as set. With one defect left anywhere else the test reports two, and ``syn_ready`` rises a cycle late. The register
is empty in the next cycle, when the test reports none, so the extra wait is one cycle per beat. The scan takes
defects in bit order, and the last defect of a beat lies in bits 32 to 35 only when no higher bit is set. All 41
beats with defects that engine 1 took in the workload run ended elsewhere. The maps, ROUNDS and EXPANSIONS match in
all twelve runs, and the workload mean goes from 415.3 to 415.9 cycles. This is the test of survivor 110 above, with
the same outcome.

In survivor 100, the tie decides only which of the two handles becomes the root. The merged cluster has the same
size, parity and boundary flag, and so does the root status of every vertex, so growth, lists, maps, ROUNDS and
EXPANSIONS are unchanged. The parent chains differ, and with them the find walks, cache hits and compression
writes. Engine 1's growth cycles changed in 9 of the 12 runs, in both directions (27 fewer in the out-of-order run,
16 more in the formats run), and the workload mean went from 415.3 to 415.7 cycles.

The plan gives the tie rule, but the rule can only be seen in cycle counts. The reference model predicts maps and
ROUNDS, not GROWTH_CYCLES, and GROWTH_CYCLES also depends on when a window starts. With both tops unmutated and
every syndrome beat taken by the second one at least a cycle after the first, the growth cycles summed over the
eight engines changed in all eleven runs that have growth phases, by up to 17 cycles (dense run), while every map
matched. A check against counts recorded from the RTL would therefore fail on harmless changes of timing in the RTL
or the bench, and it would not be a check of the specification. We added no test for either survivor.

.. list-table::
   :header-rows: 1

   * - comparison run
     - maps
     - engine 1 GROWTH_CYCLES changed
     - workload mean
   * - no mutation
     - all match
     - 0 of 12
     - 415.3
   * - no mutation, beats a cycle late
     - all match
     - 9 of 12
     - 415.2
   * - survivor 92
     - all match
     - 9 of 12
     - 415.9
   * - survivor 100
     - all match
     - 9 of 12
     - 415.7

Since the bench did not change, the top's counts stay at 27 of 30 over all modules and 18 of 20 in control logic,
and the engine's at 28 of 30 and 16 of 20.

Not checked:

- The comparisons cover the bench's stimulus only.
- Why the growth cycles depend on the start of a window was not traced.
