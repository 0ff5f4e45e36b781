Top clock on the global routes: root buffer, pin balance and routing capacity
=============================================================================

``make signoff THREADS=12`` on a clean clone of c40a21a rebuilt the engine (runs/engine-route-6.rst) and took the
top through global routing and two passes of detailed routing. The top's clock was read stage by stage on that
build before detailed routing went on, and three causes of the clock misses of runs/top-route-6.rst were found and
changed in 79ef100. The same folder then rebuilt the top from the tree stage on 79ef100 (``make gds-warta_ufd
power-sources THREADS=12``; every earlier stage had the same inputs and was kept).

Stage times of c40a21a's top: synthesis 14 s, scan 7 s, floorplan 10 s, grid 144 s, global placement 104 s,
placement 194 s, tree 334 s, global route and repair 1,223 s. Detailed routing left 17,395 and then 2,992
violations after its first two passes, and was stopped in its third to run 79ef100.

How the clock was read
----------------------

The databases were read with a script that groups the top's ``core_clk`` registers by the clock gate or tap above
them and traces the latest register and every partition clock pin back to the port, stage by stage, at SS; it is
committed since as scripts/clock_groups.tcl. It times the tree stage's database on its own clock routes (as the
tree stage does) and the global route database on global routes made again for every net with the stage's own
settings.

.. list-table:: c40a21a, ``core_clk`` at SS (ps)
   :header-rows: 1

   * - figure
     - tree stage, clock routes
     - global routes of all nets
   * - partition clock pins
     - 244.2 to 259.8
     - 257.8 to 274.4
   * - the top's registers
     - 474.7 to 511.7 (37.0)
     - 504.0 to 642.9 (138.9)
   * - worst clock slew at a top register
     - 54.9
     - 94.4

Three causes:

- Every partition pin sat behind two buffers at the port: the pin's own and a root buffer of the partitions' tree
  (19.7 ps), which served only to delay the partitions' side, and that is done by inserting a buffer when needed.
  The natural latest pin was 251.4 ps (``u_engine7``, at the end of a 146 um wire across the south row).
- The pin balance gave a buffer of 15 to 23 ps to every pin more than 10 ps ahead of the latest, and then took the
  latest again. The delayed pins overshot it, and the latest rose from 251.4 to 260.5 ps in three steps.
- On the global routes of all nets the gated subtrees' nets detoured through the lower strip. The net
  ``clknet_1_1_0_g_link[0].u_edge_link.out_gated_clk`` (eight sinks within 22 um) ran down from y = 33 um to
  y = 10 um and back on M4 and M5, 34.7 ps of wire against 9.1 ps on the tree stage's routes, and the link branch
  net ``net_clklink_core_clk_0`` took 85.6 ps against 33.6 ps. The global router held back 20% of M4 to M7 and 25
  to 30% of M2 and M3 (``route_adjustments``), and the strip's upper band, with the pin buffers and the link
  registers, filled up.

The global routes were made again on the same database with other capacity settings:

.. list-table:: global routes of c40a21a's top with other settings (``core_clk`` at SS, ps)
   :header-rows: 1

   * - capacity held back
     - the top's registers
     - partition pins
   * - M2 30%, M3 25%, M4 to M7 20% (c40a21a)
     - 504.0 to 642.9
     - 257.8 to 274.4
   * - as above with M4 and M5 10%
     - 499.3 to 617.9
     - 254.1 to 272.2
   * - as above with M4 and M5 0%
     - 494.3 to 580.2
     - 252.4 to 273.9
   * - none on M2 to M7
     - 469.5 to 521.7
     - 233.7 to 254.6

A try that routed the clock nets first and the rest incrementally crashed in the global router
(``addDirtyNet``), since the router only knows the nets of its last full run; it is not in the flow.

The changes (79ef100)
---------------------

- the partitions' tree hangs on the pin buffer's net (flow/warta_ufd/clock_partitions.tcl);
- the pin balance keeps the latest pin before any buffer as its target;
- the global router holds no capacity back on M2 to M7 (``route_adjustments`` in flow/warta_ufd/route.tcl).

.. list-table:: tree stage and global routes, ``core_clk`` at SS (ps)
   :header-rows: 1

   * - figure
     - c40a21a
     - 79ef100
   * - partition pins after the tree stage's balance
     - 251.5 to 260.5
     - 226.7 to 241.8
   * - partition pins on the global routes
     - 257.8 to 274.4
     - 217.6 to 242.7
   * - the top's registers on the global routes
     - 504.0 to 642.9 (138.9)
     - 457.7 to 508.3 (50.6)
   * - global route wire length (um)
     - 977,127
     - 879,026
   * - repair on the global routes
     - 582 slew violations, 154 long wires, 990 buffers
     - 301 buffers
   * - setup / hold after repair on the global routes
     - +6.14 / -12.50 (TNS -16.69)
     - +0.71 / +10.00

On 79ef100's tree the global routes were also made with some capacity held back again, to find a middle way for
detailed routing:

.. list-table:: global routes of 79ef100's tree with other settings (``core_clk`` at SS, ps)
   :header-rows: 1

   * - capacity held back
     - the top's registers
     - partition pins
   * - none on M2 to M7 (79ef100)
     - 457.7 to 508.3 (50.6)
     - 217.6 to 242.7
   * - 10% on M2 to M7
     - 462.5 to 545.3 (82.8)
     - 232.3 to 250.5
   * - 15% on M2 to M7
     - 472.6 to 596.0 (123.4)
     - 231.7 to 257.6
   * - M2 30%, M3 25%, none on M4 to M7
     - 465.8 to 552.0 (86.2)
     - 232.9 to 252.6

Any capacity held back in the strip brings the detours back, and the register skew of 80 ps and the pin budget of
245 ps are met on the global routes only with none held back. The strip (36 um, sized by the link buses' horizontal
tracks) has no room to spare for the clock.

Detailed routing and sign-off of 79ef100
----------------------------------------

With no capacity held back detailed routing does not converge in reach. Violations after each pass, at 12
threads:

.. list-table::
   :header-rows: 1

   * - pass
     - c40a21a (capacity held back)
     - 79ef100 (none held back)
   * - 1
     - 17,395 (23 minutes)
     - 50,891 (27 minutes)
   * - 2
     - 2,992
     - 26,472
   * - 3
     - not run (stopped)
     - 24,405

The first pass's violations of 79ef100 are shorts (16,200), end-of-line keep-outs (16,900), spacing (7,400),
end-of-line spacing (4,000) and cut spacing (2,750), 93% of them on M2 to M4 and their vias, three to four times
c40a21a's on every layer. The third pass took them
down by 8% only, where runs/top-route-7.rst's took its 2,774 to 2,221 and the fourth to 160. The run was stopped
after the third pass: at that rate the router's ten passes would end with thousands of markers. Nothing after
detailed routing was built, and no sign-off run or own check read this top.

A last try on 79ef100's tree held back M2 and M3 as before and nothing on M4 to M7. Its global routes held the
top's registers at 467.9 to 540.1 ps (72.2 ps) and the pins at 232.3 to 250.8 ps, with setup +0.60 ps and hold
+10.01 ps after repair (391 buffers, 617 hold buffers). Detailed routing left 28,623 violations after its first
pass, most of the excess now on M4, and 12,597 at 90% of its second, where it was stopped to land the records.

What the changes did
--------------------

- On the global routes the three changes meet the register skew (50.6 ps against 80) and the pin budget (242.7 ps
  against 245) that the routed tops of runs/top-route-5.rst and runs/top-route-6.rst missed, and they cut the
  repair buffers from 990 to 301, the wire by 10% and the hold repair's misses to none.
- The root buffer and the pin balance are kept: they cost nothing elsewhere.
- The routing capacity cannot stay as it is: the strip is too crowded for detailed routing to realise global
  routes that use all of M2 to M4 there, and any capacity held back brings the clock detours back. The strip's
  height is the cause shared by both, so the next floorplan raises it. Until then the flow holds back the
  capacity of c40a21a again (flow/warta_ufd/route.tcl), so that the top routes as in runs/top-route-7.rst. The die may grow to 181,700 um2, which
  leaves about 8 um of height at the current width (618.354 x 293.8 um); the top's aspect ratio would go from
  2.16:1 to 2.10:1.
