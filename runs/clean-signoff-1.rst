Clean-checkout make signoff of 9d391db
======================================

The first ``make signoff`` to finish at both levels. It ran in a fresh clone with ``build/`` linked to an empty
cache folder, at ``THREADS=10``, and its sign-off runs wrote runs/signoff.csv (``SIGNOFF_ARGS=--record``), since
this build moves the top's figures away from those of runs/top-route-6.rst.

How it ran
----------

- The clone was made at 6354666 and ``make signoff`` built the engine from synthesis on it. Once the engine's views
  were written, that make was stopped and the clone moved to 9d391db, which changes only the top's strip height,
  routing capacity and grid script (runs/top-route-10.rst); ``make signoff`` then found every engine stage up to
  date by its content hashes and built the top from synthesis.
- In the top's first detailed-routing pass that make was stopped by mistake, by a watcher script meant for the
  sign-off step that matched another job's command line. ``make signoff SIGNOFF_ARGS=--record`` was started again in
  the same clone: the stages up to global routing were up to date, and detailed routing ran again from its start.
- The engine's final database is byte-identical to that of runs/engine-route-6.rst (same SHA-256), so detailed
  routing repeats on one machine at one thread count.

Stage times (s): engine synthesis 107, scan 6, floorplan 8, grid 20, global placement 175, placement 50, tree 294,
global route 127, detailed route 2,987, ECO 226, final 81, GDS 8, views 92; top synthesis 13, scan 8, floorplan 12,
grid 185, global placement 141, placement 236, tree 379, global route 705, detailed route 10,229 (the second
start; 25 minutes of the first start were lost), ECO and balance 270, final 238, GDS 10.

Engine
------

SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable; record
because the run wrote the figures). Setup +1.2 ps at SS and hold +3.2 ps at FF, as in runs/engine-route-6.rst; no
ECO swap; detailed routing ended with no violation after eight passes.

Top
---

Detailed routing: 25,303 violations after the first pass, then 7,138, 5,975, 1,050, 395, 194, 167, 110, 89 and 52
after the last (170 in runs/top-route-6.rst). 33 of the 52 lie within 1.5 um of a partition's west or east edge
(u_engine0's west edge at x = 13.7 um and the east edges of u_engine0 and u_engine1), between y = 37 and 60 um,
where the strip meets the south row; 16 more lie at x = 445.5 um in the strip below u_engine2. 20 are metal
spacing, 15 shorts, 15 end-of-line rules and 2 cut spacing.

ECO stage on the extracted routes: setup -17.41 ps at SS on 3 endpoints before, +2.70 ps after 4 swaps; hold
-16.35 ps at FF on 48 endpoints, unchanged by 2 swaps, since a flavour swap cannot add tens of ps. The partition
pins' balance (14 swaps) left the ``core_clk`` pins at 227.7 to 237.7 ps and the top's registers at 434.2 to
530.9 ps at SS (96.7 ps; 73.2 ps on the global routes).

Sign-off run of the top: SIGNOFF FAIL, 22 checks passed (runs/reports/top_signoff.txt).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack
     - FAIL
     - setup met in both modes (+2.7 ps at SS); hold -16.4 ps at FF on 47 endpoints and -0.6 ps at TT on one, in
       both modes, ``u_syn_port.skid_data[123]`` to ``g_link[0].u_syn_link.in_data[123]``: launch clock 270.1 ps,
       capture 354.4 ps at FF
   * - drc
     - FAIL
     - no DRC violation; the five pending rows of runs/top-route-6.rst's markers had nothing left under them, and
       are removed
   * - routing
     - OPEN
     - 45 markers (the router left 52)
   * - lvs
     - OPEN
     - 6 shorts among the router's markers
   * - clocks
     - OPEN
     - clock slew 91.8 ps at TT on 6 pins (at most 60)
   * - electrical
     - OPEN
     - slew: 86 pins over at SS, worst ``place13917/A`` at 445 ps (at most 320), ring data from ``u_engine7``
   * - ir
     - PASS
     - 1.66% VDD, 1.91% VSS (at most 2)
   * - mutants, coverage, bench, gatesim
     - PASS
     - 90% / 90%, survivors 1, 4, 16, 92 and 100; lines 100%, branches 99.8%

Own checks, as ``make signoff`` ran them (runs/reports/):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan-shift-ufd_engine, scan-shift-warta_ufd
     - pass
     - 20 and 180 chains shift
   * - reset-sim
     - pass
     - 2 levels
   * - expansion-rate
     - pass (the check); target missed
     - 0.677 expansions a cycle on the long list
   * - targets-ufd_engine, targets-warta_ufd
     - pass
     - hold buffers 3.3% and 2.2% of cell area, SLVT 3.5% and 6.3%, outline 1.193 and 2.105, channels 11.376 to
       12.000 um
   * - clocks-ufd_engine
     - pass
     - insertion 291.4 ps (registers) and 320.6 ps (SRAM pins) at SS, skew 62.4 / 48.9 ps, SRAM lead -33.6 ps
   * - clocks-warta_ufd
     - fail
     - registers skew 96.8 ps at SS and 87.9 ps at FF (at most 80); partition pins 227.7 to 237.7 ps at SS and
       156.0 to 178.5 ps at FF (budget 245)
   * - clocks-flat
     - fail
     - crossing skew 131.7 ps at SS (at most 100), 84.5 ps at FF; insertion 536.4 ps to the partitions and 530.9 ps
       to the top's flops at SS (at most 595)
   * - flat-timing
     - fail
     - func: setup +2.7 ps at SS, hold -18.4 ps at FF (``u_engine1/edge_data_reg[89]`` to
       ``g_link[1].u_edge_link.skid_data[89]``), +8.1 ps at SS; shift: met at SS and FF
   * - ir-sum
     - pass
     - 2.17% VDD, 2.25% VSS (at most 3)

``make signoff`` ended ``failed: signoff-warta_ufd clocks-warta_ufd clocks-flat flat-timing`` after 13,887 s (the
second start).

Reading
-------

- One cause stands behind the hold misses, the top's register skew and part of the crossing skew: on the routed
  strip the link stages' registers are clocked 72 to 84 ps after the port stages' and the partitions' registers at
  FF, while on the global routes the top's registers spread 73 ps. Hold repair on the global routes added only four
  buffers (RSZ-0064) and the ECO stage can only swap flavours. Next: hold buffers at the ECO stage, placed and
  routed incrementally on the routed database, and the port stages aimed between their pins and the link stages
  (review case U5).
- The routing markers moved from the east edges (runs/top-route-6.rst) to the south row's corners, where the rows'
  y origin lies off the gcell grid: the same cause in the other axis.
- Setup at SS is now met everywhere, flat too (-77.2 ps in runs/top-route-6.rst): the pin buffers of
  runs/top-route-7.rst and the taller strip took the slow partition inputs away.
