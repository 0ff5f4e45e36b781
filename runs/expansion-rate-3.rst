Expansion rate on long lists of several shapes
==============================================

The figure of 0.677 (runs/expansion-rate-2.rst) came from one case, ``long_list``, whose third round lists 346
vertices grown from 66 lone defects. Other single-round lists of the same length run slower, so the long-list check
now runs ten cases and gives the lowest rate. This record measures only; the RTL and the engine are unchanged.

Cases
-----

``tests/gen_cases.py`` writes nine more windows at R = 12, each from its own seed, and checks with the model that each
has a single growth round of 346 expansions:

- ``long_list_time_pair_1`` to ``_6`` (seeds 1211 to 1216): 173 pairs, each at one site in rounds t and t + 1 with
  t even, drawn at random from the 360 such slots.
- ``long_list_column_pair_1`` to ``_3`` (seeds 1221 to 1223): 173 pairs at sites (a, c) and (a + 1, c) of one
  round with a even.

Every cluster is even after the first round, so that round is the window's only growth round.

Results
-------

``make expansion-rate`` on the working tree of e30b3cd (engine 0, ``FWD_DEPTH`` 8, each case in a run of its own).
The rate runs from the round's first expansion to its last. Stalls are the cycles of that span without an
expansion, charged by cause as doc/plan.rst defines.

.. list-table::
   :header-rows: 1

   * - case
     - rate
     - span (cycles)
     - bank_port
     - window_room
     - find_queue
     - squash
   * - long_list
     - 0.677
     - 511
     - 128
     - 7
     - 16
     - 14
   * - long_list_time_pair_1
     - 0.637
     - 543
     - 59
     - 46
     - 0
     - 92
   * - long_list_time_pair_2
     - 0.637
     - 543
     - 53
     - 48
     - 0
     - 96
   * - long_list_time_pair_3
     - 0.618
     - 560
     - 85
     - 43
     - 0
     - 86
   * - long_list_time_pair_4
     - 0.659
     - 525
     - 47
     - 44
     - 0
     - 88
   * - long_list_time_pair_5
     - 0.668
     - 518
     - 48
     - 40
     - 4
     - 80
   * - long_list_time_pair_6
     - 0.630
     - 549
     - 59
     - 48
     - 0
     - 96
   * - long_list_column_pair_1
     - 0.649
     - 533
     - 58
     - 43
     - 0
     - 86
   * - long_list_column_pair_2
     - 0.654
     - 529
     - 50
     - 44
     - 1
     - 88
   * - long_list_column_pair_3
     - 0.636
     - 544
     - 54
     - 48
     - 0
     - 96

No cycle was charged to push staging or to another cause. The check prints::

    FIGURE expansion_rate_long_list 0.618
    expansion-rate: lowest rate 0.618 on long_list_time_pair_3, 10 cases in 8 s

The lone-defect case loses its cycles mostly to the bank read ports. The pair cases lose more to squashed steps (80
to 96 cycles) and to a short forwarding window (40 to 48) than to the bank ports (47 to 85). We have not traced why
their steps stall more often. The rate stays listed as missed at 0.618,
after the three attempts of runs/expansion-rate-1.rst and runs/expansion-rate-2.rst.

``make expansion-rate-bad`` adds the first workload window as a case, and the check failed on that case alone with
"no growth round listed 300 vertices", giving no figure, as it must.
