make signoff of bd5112b: both levels on the ring mends
=====================================================

The first build of the top on the RTL of e6e4bb1 (the ring's synchronizers, the flag clear in a ring reset and the
counter reads across a core reset) and on the engine of runs/engine-route-7.rst, followed by the sign-off runs of
both levels and every own check of ``make signoff``. Its sign-off runs wrote runs/signoff.csv
(``SIGNOFF_ARGS=--record``).

How it ran
----------

- In /work/main at bd5112b with a clean working tree and ``build/`` on the cache folder of runs/engine-route-7.rst.
  ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` found every engine stage and the top's stages up to global
  routing up to date by their content hashes. Those stages ran on a675000 with the same inputs
  (runs/engine-route-7.rst: engine from synthesis, top placement 336 s, tree 547 s, global route 1,885 s). The
  commits after a675000 change only runs/.
- Stage times of this run (s): top detailed route 9,903 (11 passes, 27,318 / 8,307 / 6,503 / 1,589 / 798 / 498 /
  352 / 252 / 220 / 206 / 137 violations), ECO and balance 244, final 201, GDS 13. The sign-off steps ran four at
  a time from 06:47 to 07:18 UTC (31 minutes, the top's sign-off run 22 of them). From the first make at 03:56 to
  the last step the run took 3 hours 22 minutes.
- The top's sign-off run ended SIGNOFF FAIL, because its routing markers had moved to rules and layers for which
  signoff/pending had no row. The rows were then keyed to this build's failing items, and ``signoff run
  signoff/warta_ufd.toml --only routing,lvs,electrical,clocks,drc`` on the same build read them
  (runs/reports/top_signoff_pending.txt).

Engine
------

SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), on the final
database of runs/engine-route-7.rst: setup +3.37 ps at SS and hold +5.21 ps at FF in both modes. Its clock, target,
scan-shift and reset checks pass with the figures of that run.

Top
---

.. list-table:: Top by stage, against runs/clean-signoff-2.rst
   :header-rows: 1

   * - figure
     - runs/clean-signoff-2.rst
     - this build
   * - global routes: repair buffers, setup after repair (ps)
     - 1,365, +12.40
     - +0.60 (runs/engine-route-7.rst)
   * - global routes: delay cells, hold after them (ps)
     - 235, +3.58
     - 290, +10.00
   * - detailed routing, violations after passes 1 to 6
     - 26,629 / 7,154 / 5,565 / 1,304 / 353 / 133
     - 27,318 / 8,307 / 6,503 / 1,589 / 798 / 498
   * - detailed routing, last pass
     - 48 (pass 11)
     - 137 (pass 11)
   * - ECO: setup at SS before / after, swaps
     - not recorded
     - -34.26 / +10.29 ps, 7 setup, 3 hold and 23 slew swaps (4 drivers left over the slew limit)
   * - balance of the partition clock pins at SS
     - 219.5 to 227.8 ps
     - 200.2 to 212.4 ps (12 swaps); top registers 421.6 to 498.0 ps
   * - wire length (um)
     - not recorded here
     - 880,236
   * - die (um2), outline
     - 181,648, 618.354 x 293.760 um
     - 180,853, 617.922 x 292.680 um

.. list-table:: The top's sign-off run
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack
     - PASS
     - setup +10.4 ps at SS, hold +1.1 ps at FF, both modes (partitions as their views)
   * - ir
     - PASS
     - within 2% at the top; ``make ir-sum`` 2.23% VDD and 2.10% VSS against 3%
   * - electrical
     - OPEN
     - slew 4 pins over at SS, TT and FF, worst ``place14323/A`` at 368.6 ps against 320 (10 pins at 411.2 ps in
       runs/clean-signoff-2.rst)
   * - clocks
     - OPEN
     - clock slew 123.4 ps at TT on ``g_link[4].u_edge_link.out_data[68]/CLK``, 23 pins over 60 (93.5 ps on 12)
   * - routing
     - FAIL, OPEN once re-keyed
     - 127 markers and 38 shorts (43 and 7): 100 within 2 um of ``u_engine0``'s south-east corner, 21 on
       partition edges, 6 between the strip's VSS rail and strip nets
   * - lvs
     - OPEN
     - 11 shorts among those markers (6)
   * - drc
     - OPEN
     - 4 M4.S.2 markers inside the corner cluster (2 at x = 445.9 um)
   * - mutants, coverage, bench, gatesim, equiv, rtl, levels and the rest
     - PASS
     - mutants 90% / 90%, lines 100%, branches 99.8%

Signal slew. The four pins are the strip's first buffers (``place14323``, ``place14295`` at x = 452.8 to 453.8 um,
y = 43.7 to 44.3 um) after the ring output buffers of ``u_engine6`` at (454.9, 194.9) um: 151 um of wire down the
channel between ``u_engine2`` and ``u_engine3``. The ECO stage's slew swaps (a675000) gave 23 drivers a faster
flavour and left these four, which need new buffers.

Clock slew. The worst pin hangs on the leaf ``clknet_4_9__leaf`` below ``g_link[4]``'s output gate, the class of
nets that the pending row describes.

Routing. 100 of the 127 markers lie at x = 152.0 to 153.9 um, y = 44.9 to 47.1 um, at the south-east corner of
``u_engine0`` (origin (13.68, 46.27) um, east edge at x = 152.35 um). There engine 0's 33 ring outputs
(``engine_ring_in_data[32]`` to ``[63]`` and the valid, leaving its east edge at y = 49 to 80 um) come down the
channel to repair buffers that were placed at the channel's mouth in the strip (``place15423`` at (151.0, 44.8) um,
``place15391`` at (152.5, 45.6) um) and go back up the channel to ``u_engine1``'s ring input buffers at
x = 162.0 um, y = 79 to 125 um. In runs/clean-signoff-2.rst the largest cluster (17) lay in the strip below
``u_engine2``; this detour through the channel's mouth is new in this build and has no attempt of its own.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figure
   * - scan-shift, both levels
     - PASS
     - 20 engine chains and 180 top chains shift on the final netlists (44,311 flops)
   * - reset-sim
     - PASS
     - both levels
   * - expansion-rate
     - PASS (figure open)
     - lowest 0.618 expansions a cycle over the ten long lists
   * - targets, both levels
     - PASS
     - top: hold buffers 3.2% of cell area, SLVT 6.0% of cells, outline 2.111:1, channels 11.808 to 11.964 um
   * - clocks-ufd_engine
     - PASS
     - skew over every core_clk sink 70.4 / 46.1 ps at SS / FF
   * - clocks-warta_ufd
     - PASS
     - top register skew 76.2 ps at SS and 70.1 ps at FF against 80 (113.4 and 89.1 ps in runs/clean-signoff-2.rst);
       partition pins 200.2 to 212.4 ps at SS against 245
   * - clocks-flat
     - FAIL
     - crossing skew 157.5 ps at SS against 100 (87.8 ps at FF), from ``u_engine0``'s ``edge_valid`` register to
       ``g_link[0].u_edge_link``'s output clock gate; insertion 486.0 ps to the partitions and 498.0 ps to the
       top's flops at SS, within 595
   * - flat-timing
     - PASS
     - func: setup +6.7 ps at SS, hold +19.4 ps at SS and +1.1 ps at FF; shift: setup +368.3 ps at SS, hold +25.5
       ps at SS and +4.1 ps at FF (-1.2 ps at FF in runs/clean-signoff-2.rst)
   * - ir-sum
     - PASS
     - 2.23% VDD, 2.10% VSS

The top's register skew met its limit in this build without a change to the top's clock flow since
runs/clean-signoff-2.rst. Its placement and tree differ (a smaller engine and outline, 290 delay cells), and the
registers spread 76.4 ps at SS already after the balance in the ECO stage. No run has shown which difference made
the routed branches agree with the tree stage's estimate this time, so the margin (3.8 ps at SS) is not argued to
hold on another build.

Views and correlation
---------------------

``make views THREADS=14`` and ``make correlation THREADS=14`` ran on this build after the sign-off steps (under ten
minutes together). The assembled-GDS check passed 154 items with none failed (runs/reports/views_check.txt; 169
in runs/clean-signoff-2.rst, where more cell masters were in use). The views read within 11.1 ps pessimistic
(shift-mode port hold at SS) and 59.8 ps optimistic (setup between engines at SS) of flat timing
(runs/reports/correlation.txt; 13.7 and 58.6 ps in runs/clean-signoff-2.rst). With the views, our correlation script
reads shift-mode port hold at FF as -1.1 ps (-5.9 ps in runs/clean-signoff-2.rst), where flat timing reads +6.0 ps
and sign-off's slack check, which also times the top with the views, read +1.1 ps. Why the two readings with the
views differ was not read.

Not done
--------

No physical change was tried on the routing, slew or crossing-skew misses in this run.
