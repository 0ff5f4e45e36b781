The top on a 44 um strip, judged on the global routes and one pass of detailed routing
======================================================================================

runs/top-route-9.rst found that the strip's height is the cause shared by the clock's detours on the global routes
and by detailed routing's load: with 20 to 30% of M2 to M7 held back the clock nets below the strip's gates and taps
detour, and with less held back detailed routing does not converge. This trial raises the strip from 36 to 44 um,
the most that the die area limit leaves (181,700 um2; the die becomes 618.354 x 293.760 um, 181,648 um2), and reads
the same figures as runs/top-route-9.rst before choosing the routing capacity for the release build.

Build: the stage scripts of 6354666 with ``strip_height 44.0`` in flow/warta_ufd/setup.tcl, run from the
floorplan in a development folder at 5 threads on the synthesis and scan databases and the engine views of the
clean-checkout build of c40a21a (runs/engine-route-6.rst). The first floorplan stopped in the grid stage: the
rows' M6 VDD pins now lie at phases 0.49 and 4.93 um on the 5.4 um M8 pitch, 0.96 um apart across the pitch's end,
and the check read them as 4.44 um apart. flow/warta_ufd/pdn.tcl now counts the phases on a circle (M8 offset
1.109 um, phases 5.169 and 6.129 um). Partitions at y = 46.272 um (south row) and 174.912 um (north row).

Tree stage
----------

Stage times: grid 149 s, global placement 90 s, placement 196 s, tree 310 s. The pin balance ended at 234.3 to
248.3 ps at SS and 148.1 to 161.4 ps at FF on the partitions' ``core_clk`` pins; the tree stage's repair fixed 209
slew, 261 fanout violations and 16 long wires with 735 buffers and added 68 hold buffers; setup +10.73 ps and hold
+8.51 ps on placement estimates.

Global routes by routing capacity
---------------------------------

``scripts/clock_groups.tcl`` with ``GROUPS_DB=4_cts.odb GROUPS_ROUTES=all``: every net routed globally in one
session with the capacity given, no repair, SS. The 36 um figures are those of runs/top-route-9.rst on the tree of
79ef100.

.. list-table::
   :header-rows: 1

   * - capacity held back (M2, M3, M4 to M7)
     - top registers, 36 um strip (ps)
     - top registers, 44 um strip (ps)
     - partition pins, 44 um strip (ps)
   * - 30%, 25%, 20% (c40a21a)
     - not run on this tree (139 on c40a21a's)
     - 476.4 to 590.4 (114.0)
     - 231.2 to 240.0
   * - 30%, 25%, 10%
     - not run
     - 476.8 to 562.9 (86.1)
     - 234.4 to 258.9
   * - 10% on every layer
     - 82.8 of skew
     - 463.1 to 540.3 (77.3)
     - 222.3 to 236.7
   * - none
     - 457.7 to 508.3 (50.6)
     - 460.2 to 520.0 (59.8)
     - 228.7 to 236.3

The taller strip takes a quarter of the detours away at the same capacity (114 against 139 ps). Holding M2 and M3
back alone brings part of them back (86.1 ps), since the last hop of every leaf net runs on those layers.

Global-route stage at 10%
-------------------------

flow/stages/groute.tcl with 10% held back on M2 to M7 (902 s at 5 threads): no overflow, wire length 940,957 um,
setup -65.68 ps before repair and +20.94 ps after it (+1.54 ps in runs/top-route-7.rst), hold -43.88 ps before and
-16.46 ps after (TNS -28.11 ps, 32 hold buffers, RSZ-0064; the ECO stage repairs hold at FF on the extracted
routes). Repair fixed 512 slew violations with 812 buffers in 526 nets (972 in runs/top-route-7.rst). 26,287 cells,
SLVT 6.25%, cell area 4,125.3 um2. Usage M2 18.5%, M3 17.9%, M4 22.0%, M5 11.8%, M6 15.5%, M7 7.9%.

On the repaired routes (``clock_groups.tcl`` on 5_groute.odb, every net, 10%): the top's registers at 477.4 to
550.6 ps (73.2 ps), the partitions' ``core_clk`` pins at 233.0 to 248.2 ps.

Detailed routing
----------------

Violations after the first pass at 10 threads: 21,724 (M3 and M4 spacing most of them), against 21,128 in
runs/top-route-6.rst, 17,395 with c40a21a's capacity on the 36 um strip and 50,891 with none held back there. The
second pass stood at 19,753 at 10% of its work when the trial was stopped to give the release build the machine;
runs/top-route-6.rst converged from 21,128 to 170 markers.

Decision
--------

9d391db takes the 44 um strip and 10% held back on every layer from M2 to M7 into the flow. The release build
routes it in full.
