Expansion rate on a long list: attempts 1 and 3 in the RTL
==========================================================

The long-list expansion rate of 0.397 (runs/expansion-rate-1.rst) misses the specification's one expansion a cycle.
That record's attempts 1 and 3 reached 0.677 together on a copy of the RTL; this record is the judgement that took
them into the RTL (``ufd_find``, ``ufd_growth``, ``ufd_crossbar``, ``ufd_engine``), with the missed target as the
reason. The diffs applied are runs/expansion-rate-1/attempt1_window_offer.diff and attempt3_root_find.diff, in that
order, with no other change.

Bench, coverage and mutants
---------------------------

``signoff run signoff/ufd_engine.toml --only lock,design,bench,coverage,mutants`` and ``make expansion-rate`` on the
working tree with both attempts:

.. list-table::
   :header-rows: 1

   * - figure
     - before (053f20b)
     - attempts 1 and 3
   * - ``FIGURE expansion_rate_long_list``
     - 0.397
     - 0.677
   * - idle cycles: bank port / window room / staging / find queue / squash
     - 0 / 219 / 0 / 40 / 266
     - 128 / 7 / 0 / 16 / 14
   * - workload window cycles, expansions a cycle (bench)
     - 415, 0.278
     - 380, 0.387
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines, branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20

The six survivors are the six of runs/mutants-2.rst, at lines that the change moved (``ufd_growth.sv`` 585, 690 and
392, ``ufd_ring_slice.sv`` 101, ``ufd_engine_ctrl.sv`` 105, ``ufd_loader.sv`` 203); none of them lies in the changed
logic, and that record's reasoning for each still applies to the code it names.

The top's bench, coverage and mutants were run on the same tree as well
(``signoff run signoff/warta_ufd.toml --only lock,design,bench,coverage,mutants``); its figures are in the engine
build's record, runs/engine-route-4.rst.

Placed timing
-------------

The engine was rebuilt from synthesis with this RTL (runs/engine-route-4.rst), which gives the placed, clock-tree
and global-route timing of the change.

What limits the rate now
------------------------

Bank ports: the find unit makes about 412 reads in the round's 522 cycles, and S0 needs one to four banks in the
same cycle, so 128 idle cycles wait for a bank. The rate stays listed at 0.677 against one after three attempts;
going further means taking the find's read off the banks (reusing S0's read of the vertex) or letting S0 go on
partial grants, which is a change to the growth pipeline's structure.
