Top with the grid over the partitions' pins, routed to GDS
==========================================================

This build of the top runs on the engine of runs/engine-route-4.rst (SIGNOFF PASS) and carries the fixes of
ba79f74 for the misses of runs/top-route-4.rst: the M7, M8 and M9 straps drawn around the path that the drop
analysis gives a partition's current, the partitions' grid halo on the west and east edges as well, link-stage taps
for each group of registers along the strip, an 80 ps slew limit on every input of the partition's views, and the
bump points placed at their pitch over the new stripes. The abstract change rebuilt the engine's views (not its
layout), so the top ran from synthesis: ``make THREADS=14 groute-warta_ufd``, then ``make THREADS=14 gds-warta_ufd
abstract-warta_ufd`` from detailed routing on, with nothing else routing beside it.

Tree stage (439 s)::

    clock pins core_clk step 0: 5 of 8 pins early, 218.4 to 249.6 ps (SS), 137.1 to 161.3 ps (FF)
    clock pins core_clk step 4: 0 of 8 pins early, 250.9 to 265.4 ps (SS), 159.3 to 166.6 ps (FF)
    clock pins ring_clk step 11: 0 of 8 pins early, 381.6 to 385.0 ps (SS), 240.5 to 256.3 ps (FF)
    clock balance core_clk step 10: partitions 489.0 (SS) 317.2 (FF), top groups -25.3 to 2.7 ps early (SS), 7.6 to 29.1 ps early (FF)

The link stages now have 21 taps on core_clk (one to three each) where they had eight. The latest partition pin
starts 8.8 ps later than in runs/top-route-4.rst (249.6 against 240.8 ps) and the balance ends 20 ps over the
245 ps pin budget, which the flat insertion (489 ps to the partitions' registers on the placement estimate, limit
595) can carry but our own clock report will not pass. We did not find the cause before routing.

After the tree's repair, setup was +10.1 ps and hold +9.6 ps on the placement estimate, with 290 hold buffers.
Placement found 961 nets over the slew limits and the tree stage 214 (1,812 and 326 buffers), many of them partition
inputs under the new 80 ps limit.

Global routing and its repair took 2,163 s with 0 overflow on every layer. Before repair, setup was -172.5 ps at SS
(the bounded path from ``core_rst`` to ``u_ring_master.u_status_sync.meta[8]``) and hold -83.4 ps at FF on 1,153
endpoints, worst into ``g_link[4].u_edge_link.out_data[29]``. Repair inserted 1,221 buffers in 771 nets for slew and
long wires, then took setup to +0.36 ps and hold to -1.12 ps on one endpoint with 103 resizes (RSZ-0064). Four pins
stayed over their slew limit on the global routes, worst 426 ps at ``place13571/A`` (an INVx3 in the strip across
130 um) and 120.5 ps at ``u_engine7/syn_data[121]`` against 80. The top has 26,536 cells (23,023 before). The build
went on to detailed routing.

Detailed routing, ECO and GDS
-----------------------------

Detailed routing ran its ten passes in 7,442 s at 14 threads (peak 27.8 GB; a clean-clone CI run shared the machine
for its first 25 minutes). The violations by pass were 18,610, 3,614, 3,158, 338, 128, 104, 98, 81, 80, 80 and 70.
The 70 left are shorts and spacing markers on M2 to M6, 60 of them again at x = 153, 304 and 455 um, the east edges
of ``u_engine0`` to ``u_engine2`` and ``u_engine4`` to ``u_engine6``. Their sources are the partition instance and
a top net (47 of 70), not the top's straps: the halo on the west and east edges took the count from 104 to 70 but
left the cause, which lies in the router's access to the M4 ring-output pins inside the partition's bloated
obstructions. The engines of the east column, whose east edges face the die margin with no ring wire, have none.

The ECO stage extracted the routed database and found setup -1.76 ps at SS and hold -2.08 ps at FF, each on two
endpoints. Four setup swaps to SLVT and two hold swaps to RVT left::

    func mode, 5_eco.spef
    SS     setup        6.18       0.00        0
    FF     hold         1.08       0.00        0
    shift mode, 5_eco.spef
    SS     hold        34.93       0.00        0
    FF     hold         7.75       0.00        0

The final stage and the GDS followed (180 s and 10 s), then ``make power-sources`` wrote the bump points for the new
stripes (45 VDD and 45 VSS bumps, 1,188 points a rail, three stripes under each pad).

Sign-off run and own checks
---------------------------

``signoff run signoff/warta_ufd.toml -j 10`` on this build (runs/reports/top_signoff.txt)::

    SIGNOFF FAIL warta_ufd (not signed off): 21 passed; failed: gatesim, ir, drc, slack, record; open: routing, lvs,
      clocks, electrical

Gate-level simulation, IR and slack failed only on pending rows with nothing left under them, and record on the
figures of the previous build; the rows are removed and the figures recorded. DRC failed on two new M4 spacing
markers in the strip, which now have their own row. What remains:

.. list-table::
   :header-rows: 1

   * - check
     - runs/top-route-4.rst
     - this build
   * - setup at SS / hold at FF, extracted (ps)
     - +17.7 / -0.46 (1 endpoint)
     - +4.7 / +1.1
   * - slew over 320 ps at SS
     - 102 pins, worst 427.6 ps
     - 81 pins, worst 417.8 ps; partition inputs over 80 ps, worst 149 ps at TT
   * - clock slew at TT (at most 60 ps)
     - 102.3 ps, 25 link-stage clock pins
     - 104.5 ps, 32 link-stage clock pins below the stages' clock gates
   * - routing and LVS
     - 104 markers and 11 shorts at the east edges
     - 70 markers and 6 shorts, 60 of the markers at the east edges
   * - DRC, judged rules
     - met
     - 2 M4 spacing markers in the strip
   * - IR drop VDD / VSS (limit 2%)
     - 8.71% / 10.28% at ``u_engine5``
     - 1.72% / 1.74% at the middles of ``u_engine7`` and ``u_engine6``
   * - gate-level simulation
     - 23 of 24 items; ``scan_reset`` fails on every seed
     - every item passes

Own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (runs/reports/flat_timing_*.txt)
     - func SS setup -45.5 ps on 70 top-to-engine paths, all from ``g_link[7].u_syn_link.out_data[121]`` through
       ``u_engine7/syn_data[121]``; func FF hold -0.7 ps on one engine-to-top path; shift met at SS (+30.7 ps hold)
       and FF (+3.6 ps); the port paths are met in every mode since the flat session counts their budgets from the
       top's own registers
   * - ``make clocks-flat`` (runs/reports/top_clocks_flat.txt)
     - flat insertion 562.5 ps at SS to the partitions, 579.1 ps to the top's flops, 469.4 ps on ring_clk, all
       within 595; crossing skew 133.0 ps at SS and 111.6 ps at FF against 100
   * - ``make clocks-warta_ufd`` (runs/reports/top_clocks.txt)
     - core_clk partition pins 217.6 to 264.4 ps at SS, 19.4 ps over the 245 ps pin budget; the top's register skew
       130.8 ps at SS and 123.2 ps at FF against 80; ring_clk pins 338.2 to 381.8 ps within 445
   * - ``make correlation`` (runs/reports/correlation.txt)
     - top-to-engine setup at SS reads 53.3 ps better with the views (97.0 before); port paths within 4 ps
   * - ``make ir-sum``
     - 2.22% (VDD) and 2.08% (VSS) against 3%, pass
   * - ``make scan-shift-warta_ufd``, ``make reset-sim``, ``make targets-warta_ufd``, ``make views-check``
     - pass (180 chains; runs/reports/top_scan_shift.txt, runs/reports/top_targets.txt)

The grid change did what the regridded experiment predicted, to the hundredth of a per cent. The partition input
limit halved the views' optimism on the top-to-engine paths, but the repair left a few pins over it, and one of
them carries the worst flat path. That path also ends on ``u_engine7``, whose clock pin came out of detailed routing
at 217.6 ps, 33 ps earlier than where the tree stage balanced it, while the link stage that launches it kept its
aim; the same movement sets the pin budget miss, the top's register skew and part of the crossing skew (review
case U1). The routing markers at the east edges did not go with the four-edge halo: their sources are the
partition instance and a top net, so the access to the M4 ring-output pins inside the partition's bloated
obstructions is the next thing to change, in the partition's abstract.

Not run on this build: no fix of the items above was tried, since each needs a new top build from its tree stage
or a new partition abstract.
