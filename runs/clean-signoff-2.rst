Clean-checkout make signoff of ff53352, release 1.0
==================================================

The release build. It ran in a fresh clone with ``build/`` linked to an empty cache folder on a new machine, and
its sign-off runs wrote runs/signoff.csv (``SIGNOFF_ARGS=--record``).

How it ran
----------

- The clone was made at 0d04a72. ``make abstract-ufd_engine THREADS=10`` and ``make place-warta_ufd THREADS=10``
  built the engine and the top's placement at the thread count of runs/clean-signoff-1.rst.
- The clone then moved to ff53352, which changes only the Makefile's sign-off target (its steps run four at a time),
  signoff/pending, runs/ and one script that no stage reads. ``make signoff THREADS=14 SIGNOFF_ARGS=--record``
  found every stage up to the top's placement up to date by its content hashes, and built the rest at the thread
  count of runs/top-route-12.rst.
- Neither level repeated its earlier build exactly. The engine's detailed routing came out 12 um shorter than in
  runs/clean-signoff-1.rst, with setup +3.5 ps in place of +1.2 ps at sign-off. The top's tree stage moved 62 leaf
  buffers where runs/top-route-12.rst moved 70. That build ran its tree and routing stages on a copy of the
  placement of runs/clean-signoff-1.rst, made on another machine.

Stage times (s): engine synthesis 94, scan 6, floorplan 7, grid 20, global placement 162, placement 57, tree 296,
global route 138, detailed route 2,581, ECO 180, final 62, views 69; top synthesis 12, scan 7, floorplan 8, grid
159, global placement 100, placement 197, tree 328, global route 1,456, detailed route 9,185, ECO and balance 304,
final 225, GDS 12. The sign-off steps ran four at a time from 06:20 to 06:54 UTC (34 minutes, the top's sign-off run 24 of them).
From the first make at 01:56 to the last step the run took 4 hours 58 minutes.

Engine
------

SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable; record
because the run wrote the figures). Setup +3.5 ps at SS and hold +3.2 ps at FF. Detailed routing ended with no
violation, and the ECO stage made no swap. Its clock, target, scan-shift and reset checks pass
(runs/reports/engine_*.txt).

Top
---

.. list-table:: Top by stage, against runs/top-route-12.rst
   :header-rows: 1

   * - figure
     - runs/top-route-12.rst
     - this build
   * - leaf buffers moved to their sinks' centre
     - 70
     - 62
   * - global routes: repair buffers, setup after repair (ps)
     - 1,310, +3.43
     - 1,365, +12.40
   * - global routes: delay cells, hold after them (ps)
     - 264, +10.01
     - 235, +3.58
   * - wire length on the global routes (um), overflow
     - 924,977, 0
     - 933,033, 0
   * - detailed routing, violations after passes 1 to 6
     - 26,677 / 7,486 / 6,277 / 1,033 / 269 / 135
     - 26,629 / 7,154 / 5,565 / 1,304 / 353 / 133
   * - detailed routing, last pass
     - 48 (pass 11)
     - 43 (pass 11)
   * - ECO stage, setup at SS before / after (ps)
     - -11.14 / +1.13
     - -32.45 / +8.53 (3 swaps)
   * - ECO stage, hold at FF before / after (ps)
     - -1.74 / +2.44
     - -2.50 on 4 endpoints / +1.20 (4 swaps)
   * - partition clock pins at SS after the balance (ps)
     - 228.7 to 231.5
     - 219.5 to 227.8
   * - top registers at SS after the balance (ps)
     - 422.9 to 537.0
     - 415.4 to 528.8

Hold repair on the global routes stopped at -24.99 ps (RSZ-0064). The first delay-cell round mended 230 endpoints
and the second 5, all on ``g_link[1].u_edge_link.skid_data``, and legalising the cells left +3.58 ps.

Sign-off run of the top: SIGNOFF OPEN, 23 checks passed, every failure on a pending row
(runs/reports/top_signoff.txt). It is not signed off.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack
     - PASS
     - setup +8.5 ps at SS, hold +0.5 ps at FF, both modes (partitions as their views)
   * - ir
     - PASS
     - within 2% at the top; ``make ir-sum`` 2.17% VDD and 2.25% VSS against 3%
   * - electrical
     - OPEN
     - slew 10 pins over at SS, 6 at TT and FF, worst ``place14623/A`` at 411.2 ps against 320 (5 pins at 365.2 ps
       in runs/top-route-12.rst)
   * - clocks
     - OPEN
     - clock slew 93.5 ps at TT on ``g_link[5].u_edge_link.out_data[15]/CLK``, 12 pins over 60 (4 pins at 70.1 ps)
   * - routing
     - OPEN
     - 43 markers (48 in runs/top-route-12.rst): 17 in the strip at x = 445 to 446 um, y = 41 to 42 um (below
       ``u_engine2``), 25 on partition edges at y = 46 to 90 um (``u_engine0``'s west edge and its east edge at
       x = 152.7 um, where six are M5 and M6 shorts of ``engine_ring_in_data`` with the partition, and the west edges
       of ``u_engine1``, ``u_engine2`` and ``u_engine3``), and one in the strip at (175.3, 41.0) um
   * - lvs
     - OPEN
     - 6 shorts among those markers
   * - drc
     - OPEN
     - 2 M4.S.2 markers at (445.93, 41.68) um, in the strip's cluster of router markers (at (185.86, 42.92) um in
       runs/top-route-12.rst)
   * - mutants, coverage, bench, gatesim, equiv, rtl, levels
     - PASS
     -

The slew misses sit on the same cells as before, the strip's first buffers after far partition outputs, and the
two worst (``place14623``, ``place14627``) are new names for them. The DRC markers are new in both builds, and in
this one lie inside the marker cluster at x = 445.5 um that runs/clean-signoff-1.rst already had.

Own checks
----------

The steps of ``make signoff`` after the two sign-off runs (runs/reports/*.txt):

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
     - 0.677 expansions a cycle on the long list
   * - targets, both levels
     - PASS
     - hold buffers 3.3% of cell area at both levels, SLVT 3.5% (engine) and 5.9% (top), channels 11.376 to 12.0 um
   * - clocks-ufd_engine
     - PASS
     - insertion 291.5 ps to registers and 320.7 ps to SRAM pins at SS, skew 62.4 / 48.8 ps at SS / FF
   * - clocks-warta_ufd
     - FAIL
     - top register skew 113.4 ps at SS and 89.1 ps at FF against 80; partition pins 219.5 to 227.8 ps at SS
   * - clocks-flat
     - FAIL
     - crossing skew 157.4 ps at SS and 100.4 ps at FF against 100; insertion 526.7 ps to the partitions and 528.8 ps
       to the top's flops at SS, within 595
   * - flat-timing
     - FAIL
     - func met at SS and FF (setup +3.5 ps, hold +0.5 ps at FF); shift hold -1.2 ps at FF on one port path,
       ``edge_ready`` to ``u_edge_port.skid_valid``, whose input delay follows the tree's mean while the register's
       clock arrives 39.5 ps later
   * - ir-sum
     - PASS
     - 2.17% VDD, 2.25% VSS

``make views`` on this build passed its assembly check with 169 items (runs/reports/views_check.txt), and ``make
correlation`` read the views within 13.7 ps pessimistic and 58.6 ps optimistic of flat timing
(runs/reports/correlation.txt). The largest optimism stays on setup between engines and from the top into an
engine, as in runs/clean-signoff-1.rst.

Top register and crossing skew
------------------------------

runs/top-route-12.rst left the cause of the top's register skew unread and named the moved leaf buffers as the
first suspect. We timed this build's tree-stage database with and without the move (scripts/clock_groups.tcl on
clock-only global routes at SS), the second from the same placement with the move switched off in a development
folder, and then its final database on its SPEF.

.. list-table:: Top ``core_clk`` registers (ps, SS)
   :header-rows: 1

   * - database
     - earliest
     - latest
     - spread
   * - tree stage, leaf buffers moved
     - 472.7
     - 517.7
     - 45.0
   * - tree stage, not moved
     - 471.2
     - 518.8
     - 47.7
   * - final, extracted
     - 415.4
     - 528.8
     - 113.4

The move does not widen the spread at the tree stage. It lowers the clock slew of the groups it touches, by up to
14 ps below ``g_link[7].u_syn_link``'s output gate. The spread opens in routing, in two ways.

- Every register of ``g_link[3]`` arrives 55 to 60 ps earlier on the extracted routes than the tree stage
  estimated, the other groups 5 to 25 ps earlier. The common trunk is 26 ps faster for all of them, and the 112.5 um
  branch net below ``clktree_core_clk_1_1``, which feeds ``g_link[3]``, took 39.1 ps on the estimate and 18.5 ps
  extracted. The balance had lengthened the other branches against that estimate.
- The latest registers hang below ``g_link[5].u_edge_link``'s output gate. There the 68.4 um net below
  ``clklink_core_clk_5`` went from 13.8 to 32.3 ps, and a 31 um leaf net from 7.8 to 31.6 ps with 96.6 ps of slew.
  These are the nets of the clock slew row.

The crossing skew has the same cause. Its worst pair runs from ``u_engine3/syn_ready``'s register to
``g_link[3].u_syn_link``'s skid gate (157.4 ps at SS, 100.4 ps at FF).

The tree stage already balances on global routes of the clock nets alone, made before the data nets
(doc/clock_plan.rst, Clock routes), so the error lies in how far those routes and their estimate are from the
extracted ones on long branch nets, 20 to 30 ps in either direction. The balance on the routed database moves only
the partition pins, by same-footprint swaps. Balancing the top's register groups on the extracted routes, with
delay cells that the ECO stage cannot yet place, has not been tried.
