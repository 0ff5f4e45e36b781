Clock plan
==========

Warta-UFD runs on two asynchronous clocks, ``core_clk`` (1.111 ns) and ``ring_clk`` (10 ns). Both levels build
their trees from SLVT buffers (BUFx4, BUFx8 and BUFx12f), and the tree builder models clock wire with M5's RC.
Every clock gate is sized before the tree to ICGx2 in SLVT for up to 32 loads and to ICGx4 above that. The
wrapper's ICGx1 in RVT drives up to 248 flops and set a 422 ps insertion delay in the first trial
(runs/engine-cts-1.rst).

.. list-table:: Clock pins
   :header-rows: 1

   * - clock
     - period
     - top pin
     - partition pin
   * - ``core_clk``
     - 1.111 ns
     - south edge, centre (M5)
     - south edge, centre (M5)
   * - ``ring_clk``
     - 10 ns
     - west edge, south end (M4)
     - west edge, below the bank keep-out (M4)

Arrivals in this note are propagated from the clock port at SS (0.63 V, 100 C) and FF. The SRAM views are typical
only, so the SRAM pin figures are estimates.

Budgets
-------

``scripts/clock_report.tcl`` checks these limits at SS and at FF on the routed databases (``make clocks-ufd_engine``,
``make clocks-warta_ufd`` and ``make clocks-flat``).

.. list-table:: Clock limits (ps)
   :header-rows: 1

   * - limit
     - ``core_clk``
     - ``ring_clk``
   * - insertion delay from a partition's clock pin to its registers and SRAM pins
     - 350
     - 150
   * - insertion delay from the top's clock pin to each partition clock pin
     - 245
     - 445
   * - insertion delay from the top's clock pin to any register or SRAM pin, flat
     - 595
     - 595
   * - skew between the registers of one level
     - 80
     - 80
   * - skew between communicating registers and SRAM pins across a partition boundary
     - 100
     - 100
   * - mean SRAM pin lead on the register mean, in a partition
     - -35 to 60
     -

For ``core_clk`` we aim at 300 ps inside a partition and 220 ps at the top, which leaves 75 ps of the flat budget in
hand. ``ring_clk`` reaches only 187 registers in a partition, so its tree there keeps 150 ps. At the top the ring's
balance delays every partition pin to the latest one, behind the longest trunk from the west pin, and its pins
therefore get 445 ps (review case U6). The top's registers are balanced to the partitions' registers, so the
top's level report holds them to the flat 595 ps.

Partition tree
--------------

The SRAM clock pins are taken off the net first, and the tree builder then builds the register tree with a subtree
below every clock gate. Left to itself, it would hang the gates on a shallow tree of their own and delay the
ungated registers behind a buffer chain at the root until they meet the slowest gated branch.
``flow/ufd_engine/clock.tcl`` therefore reworks the builder's tree:

- The trunk chain is cut back as far as the slowest gated branch allows. The floor is the latest mean that any
  gate's flops reach when the gate hangs on the earliest branching tree net within 45 um of it.
- A leaf buffer more than 8 um from the centre of its sinks is moved onto it. The builder leaves some leaves of a
  gated subtree at its branch points, tens of microns from their flops, which then see a slow edge.
- Each clock gate is hung again on a tree net that drives only buffers and gates, chosen so that its flops arrive
  within 5 ps of the ungated register mean. Where no nearby net is late enough, BUFx4 delay buffers go in front
  of the gate. A net takes at most three gates and leaf nets take none, so that the ungated registers keep
  their arrival.
- Each SRAM gets a BUFx4 tap beside its clock pins (``rclk`` and ``wclk`` on a record bank, ``clk`` on a list
  memory), hung on the register tree net that gives it the lead set from its slack.

The lead is the time by which the SRAM pins arrive ahead of the register mean. An earlier SRAM clock takes from the
setup slack of the address and write data into the macro what it gives to the read data out. Each lead starts at
20 ps and moves by half the difference of the two worst setup slacks, in two rounds on the placement estimate. It
never drops by more than the hold slack into the macro allows, and it is clamped to -15 to 35 ps. The upper bound
keeps every SRAM pin inside the 80 ps skew window that the partition's flops span. The taps are placed and
legalised before they are hung, and each ends on the tree net that left it the smallest error. The record banks
are tight on the address and write side and have hundreds of ps on the read side, so they take the lower bound. A
lower lead would make the SRAM pins later still, and they already set the partition's insertion delay (see the
figures below). The bound was 0 ps up to runs/engine-route-3.rst, whose worst setup path ran into a bank's read
address. The taps are aimed on the placement estimate and land up to about 20 ps late after routing, so the clock
report accepts a mean lead down to -35 ps.

The partition's port budgets count from its register mean (``at_mean_arrival``), so its timing views carry the
latency of its tree from the clock pin.

Top tree
--------

``flow/warta_ufd/clock.tcl`` cuts the top's ungated registers along the strip into groups of 24 neighbours, each
behind a BUFx12f tap at the group's centre, and starts a new group wherever neighbours along the strip stand more
than 30 um apart. A link stage's registers stand at its syndrome end and at its edge end about 100 um apart, and one
tap between them left a 100 um leaf wire with 102 ps of clock slew at TT (runs/top-route-4.rst). The tree builder
builds only the subtrees below the taps and the clock gates. It left some leaf buffers at one end of their
clusters despite the 20 um cluster diameter: below ``g_link[5]``'s output gate eight flops spread over 41 um of M2
and M3 behind a buffer at the east end, at 98.7 ps of clock slew at TT (runs/top-route-11.rst, limit 60). Since
runs/top-route-12.rst a leaf buffer whose furthest sink lies more than 15 um away moves to the centre of its sinks,
like the engine's, so that the long wire becomes its input, a clock net that the global router keeps on M4 to M7
(70 buffers in that build). Above them ``flow/warta_ufd/clock_partitions.tcl``
builds two trees per clock. The clock pin drives one buffer beside it, whose net feeds the partitions' tree
directly and the top's tree through a root buffer. The partitions' side is delayed, when a group of the top's tree
is late, by a buffer inserted there then; a standing root buffer of its own cost every partition pin 19.7 ps
(runs/top-route-9.rst).

- Both trees halve their sinks along the strip, with a BUFx12f node at the strip's mid-height under the centre of
  each half and a repeater on each strip wire over 80 um.
- The partitions' tree ends in a column node under each column of two partitions. The column node feeds a leaf
  buffer just outside each of the two partition clock pins.
- The gates and taps of a link stage hang below a branch buffer on the column node that feeds their own
  partition's leaf. The stage's registers then share the clock path with that partition down to the column node,
  and the derate falls only on the branches below it (T1, U2). The stage's ungated registers have taps of their own
  (T7), and its gates and taps are never split between branches (T2).
- The rest of the top's gates and taps hang on the top's tree.

Clock routes
~~~~~~~~~~~~

Clock nets route on M4 to M7. The nets of the two trees and the clock ports carry a non-default rule of twice the
spacing (0.048 um on M4 and M5, 0.064 um on M6 and M7) at the minimum width, because the kit's width tables allow
no width between the minimum and five times it. The tree stage routes all clock nets globally before the data
nets, with the layer adjustments of global routing, and balances on the parasitics of those routes. Global routing
holds back 10% of M2 to M7 for detailed routing (``route_adjustments`` in ``flow/warta_ufd/route.tcl``). Capacity
held back makes the gated subtrees' nets below the strip's gates and taps detour once the data nets are routed. On
the former 36 um strip, with 20 to 30% held back, the top's registers spread over 139 ps on the global routes, and
with none held back detailed routing could not realise the routes (runs/top-route-9.rst). The strip is now 44 um
high. On it, runs/top-route-10.rst measured the spread at SS on the global routes of all nets before repair, and
found 114.0 ps with 20 to 30% held back, 77.3 ps with 10% and 59.8 ps with none. At 10% the global-route stage's
repair left 73.2 ps. The first pass of detailed routing ended with 21,724 violations, against 21,128 in
runs/top-route-6.rst, whose routing went on to 170 markers, and the trial was stopped in its second pass.

The global router closes the last free layer over a macro when the layer above it lies outside the routing range.
The partition's abstract obstructs M1 to M6, so with the range ending at M7 the router closed M7 over all
partitions and sent the north row's clock wires round the south row (runs/top-route-3.rst). The top's global
routing therefore runs up to M8 with no capacity on M8 (``flow/warta_ufd/route.tcl``). M7 stays open over the
partitions, no guide reaches M8, and detailed routing keeps to M2 to M7.

.. list-table:: Wire from a core_clk column node to its north leaf, SS
   :header-rows: 1

   * - quantity
     - value
   * - length, node (y = 20.4 um) to leaf (y = 165.9 um)
     - 145.5 um, 116.6 um of it on M7 over the south partition
   * - M7 per um (kit RC table)
     - 12.5 Ohm, 0.147 fF (less at twice the spacing)
   * - wire resistance, capacitance, delay (0.38 RC)
     - 1.82 kOhm, 21.4 fF, 14.8 ps
   * - the same wire round the south row (273 um on M4 to M6)
     - 4.9 kOhm, 49 fF, about 90 ps

A repeater pays once the wire's own delay, 0.38 rcL\ :sup:`2`, exceeds about two BUFx12f delays (about 22 ps each
at SS). On M7 that happens at about 250 um, well beyond the 146 um crossing, and no repeater could stand over the
partition anyway. The 80 um segments along the strip are kept because they also bound the slew at each node.

Partition latency
~~~~~~~~~~~~~~~~~

The top balances against the partition's register mean, counted from its clock pin, at each corner. SS comes from
the views' arrivals report (``abstract/ufd_engine_arrivals_ss.rpt``). The views carry no FF report, so the tree stage
times the partition's final netlist and parasitics at FF in a separate session. Both sessions leave the driving
cell off the clock port (``flow/stages/abstract.tcl`` and the tree stage's FF script), so the two corners are timed
alike (U3). A latency scaled from SS by the views' clock tree paths comes out several ps late (T5).

Balance
~~~~~~~

The balance works on the global routes, and each offset is taken at SS and at FF separately:

- A partition pin that is early at both corners, by more than 10 ps at SS and by 10 ps scaled with the pin
  buffer's FF to SS ratio at FF, gets a buffer in front of its leaf. Early counts from the latest pin before any
  buffer, so that a pin that overshoots by part of a buffer is not chased by the others.
- A group is the set of registers below one gate or tap. A link stage's group aims at its own partition's register
  arrival (pin plus latency at the same corner), and the other groups aim at the partitions' mean.
- The top's root is delayed while every group of the top's tree is still more than 20 ps early, counting for each
  group the SS delay that would leave it equally far off at both corners. The shared trunk then carries most of the
  delay, and hold checks between groups get it back as common path. A group of the top's tree late by more than
  12 ps on that count delays the partitions' root instead, and a late link stage group delays all eight leaves by
  one buffer, below the branch points.
- Each group then gets a chain of BUFx4 buffers, and at most one BUFx2 at its end, that leaves the worse of its two
  corners smallest. A link stage takes the part that all its groups need in front of its branch buffer. A chain
  grows by half its remaining length per step, with the buffer delays timed again after each step.
- The log prints each group's offset at SS and at FF, and warns when one stays more than 20 ps off.

The two sides do not scale alike between the corners. The partition's tree keeps 67% of its SS delay at FF (154.5
against 231.9 ps in runs/clean-signoff-1.rst), while the top's SLVT chain buffers keep only a little over half. A
group that meets its partition at SS is therefore early at FF, and the balance splits the difference between the two
corners (U4). The BUFx2 keeps less of its delay at FF than the BUFx4, so it also moves the two corners apart.

Engine figures
--------------

The figures come from the signed-off engine of runs/engine-route-6.rst, whose final database runs/clean-signoff-1.rst
rebuilt with the same SHA-256 and measured again (``make clocks-ufd_engine``, runs/reports/engine_clocks.txt). They
are taken on the extracted parasitics of the routed database, with the SDC's driving cell on the clock port.

.. list-table:: Engine clock arrivals (ps)
   :header-rows: 1

   * - quantity
     - SS
     - FF
     - limit
   * - ``core_clk`` registers (4,718), min / mean / max
     - 229.0 / 256.1 / 291.4
     - 143.3 / 164.5 / 192.1
     -
   * - ``core_clk`` SRAM pins (18), min / mean / max
     - 247.5 / 289.7 / 320.6
     - 153.3 / 183.5 / 202.2
     -
   * - ``core_clk`` insertion delay, latest sink
     - 320.6
     - 202.2
     - 350
   * - ``core_clk`` skew between registers
     - 62.4
     - 48.9
     - 80
   * - mean SRAM pin lead on the register mean
     - -33.6
     - -19.0
     - -35 to 60
   * - ``core_clk`` clock gate pins (72), min / mean / max
     - 129.0 / 179.5 / 216.0
     - 86.0 / 113.6 / 134.3
     - 350
   * - ``ring_clk`` registers (187), min / mean / max
     - 95.8 / 100.4 / 105.5
     - 57.7 / 62.8 / 67.5
     - 150
   * - ``ring_clk`` skew between registers
     - 9.7
     - 9.8
     - 80
   * - ``ring_clk`` clock gate pin (1)
     - 54.4
     - 32.7
     - 150

The clock report takes the 18 SRAM pins together (two on each of the eight record banks, one on each of the two
list memories), so it gives no routed figure per macro type. The leads aimed per type come from the tree stage's
log of the same build, in its last round:

.. list-table:: SRAM leads aimed at the tree stage (ps)
   :header-rows: 1

   * - macro type
     - setup in / out, hold in
     - lead aimed
   * - record bank, fakeregfile_128x64 (8, ``rclk`` and ``wclk``)
     - -13.8 / 337.9, 7.2 (``g_bank[5]``)
     - -15.0 (lower bound) on seven, -13.2 on ``g_bank[6]``
   * - list memory, fakeram7_256x32 (2, ``clk``)
     - 119.7 / 548.4, -16.4 (``g_list[0]``)
     - 7.5 (``g_list[0]``), -4.3 (``g_list[1]``)

The banks' 16 pins are aimed at -15.0 or -13.2 ps, and the routed mean lead is -33.6 ps at SS, so the taps landed
about 20 ps late, at the edge of what the report's lower bound allows for. At that lead the SRAM pins set the
engine's insertion delay (320.6 against 291.4 ps for the registers at SS). The engine is inside its 350 ps but above
the planned 300 ps. The clock report keeps the SDC's driving cell on the port, which the views leave off, and its
register mean runs later than the views' latency at SS (256.1 against 231.9 ps).

Top figures
-----------

The top of runs/clean-signoff-1.rst, a clean-checkout ``make signoff`` of 9d391db, is built on that engine and
routed to GDS. On the routed top the flat insertion delay at SS is 536.4 ps to the partitions' flops and SRAM pins
(371.2 ps at FF), 530.9 ps to the top's own flops and 431.9 ps to the partitions' ``ring_clk`` flops, all within
595 ps. The ``core_clk`` partition pins reach 237.7 ps at SS, inside their 245 ps budget, and the ``ring_clk`` pins
346.4 ps against 445. Two limits are missed. The top's own registers skew by 96.8 ps at SS and 87.9 ps at FF against
80. The crossing skew is 131.7 ps at SS against 100, worst from ``u_engine7``'s ``edge_valid`` register to the
clock pin of the link stage's skid gate (``g_link[7].u_edge_link.u_skid_gate``), and 84.5 ps at FF. These figures
are in runs/reports/top_clocks.txt and top_clocks_flat.txt. The tree stage's figures follow, then the routed ones
per partition.

.. list-table:: Top clock figures at the tree stage, runs/clean-signoff-1.rst (ps)
   :header-rows: 1

   * - quantity
     - ``core_clk``
     - ``ring_clk``
   * - partition latency, SS (views) / FF (timed)
     - 231.9 / 154.5
     - 78.7 / 54.3
   * - partition clock pins at SS, min to max
     - 232.4 to 246.9
     - 370.1 to 374.3
   * - partition clock pins at FF, min to max
     - 146.8 to 160.1
     - 234.6 to 250.4
   * - worst register group off its target, SS / FF
     - 25.4 / 28.6
     - 25.4 / 26.9

The figures are read from the tree stage's log of that build. The latencies agree with the views' arrivals report
at SS and with the separate FF session. The balance starts from ``core_clk`` pins at 208.9 to 239.8 ps at SS and
delays the early ones to the latest, so the latest natural pin sets the result. At this stage it lay just over the
pin budget. The ``ring_clk`` pins start at 211.5 to 370.5 ps and end at 370.1 to 374.3 ps. On both clocks some
register groups stay more than 20 ps off their targets (U4).

.. list-table:: Top timing, partitions as their views, runs/clean-signoff-1.rst (ps)
   :header-rows: 1

   * - quantity
     - value
   * - setup / hold after the tree's repair, placement estimate
     - +9.95 / +9.13 (66 hold buffers)
   * - setup at SS before repair on global routes
     - -63.5 on six endpoints (worst from the ``edge_ready`` input into the enable of ``u_collect.u_count_gate``)
   * - hold before repair on global routes
     - -30.9 on 783 endpoints (worst into ``g_link[0].u_edge_link.in_ready``)
   * - setup at SS / hold after repair on global routes
     - +4.3 / -22.5 (four hold buffers, RSZ-0064)
   * - setup at SS / hold at FF after routing, extracted
     - -17.4 (three endpoints) / -16.4 (48 endpoints)
   * - setup at SS / hold at FF after the ECO stage's swaps and clock balance, extracted
     - +2.7 / -16.4 (47 endpoints)
   * - global routing overflow
     - 0

These come from the stage reports and logs of that build (build/warta_ufd/reports/4_cts.rpt, 5_groute.rpt,
5_groute_repaired.rpt and 5_eco.rpt). The global-route stage does not print the corner of its hold figures. Repair
on the global routes added only four hold buffers, and the ECO stage can only swap cell flavours, so the hold miss
at FF reaches the sign-off run as it was (-16.4 ps on 47 endpoints, runs/reports/top_signoff.txt). The run record
traces it to the link stages' registers, which are clocked 72 to 84 ps after the port stages' and the partitions'
registers at FF on the routed strip.
Since runs/top-route-11.rst the global-route stage repairs hold a second time and puts delay cells in front of the
endpoints left under its 10 ps margin (doc/floorplan_notes.rst, Top hold).

The pins per partition come from ``make clocks-warta_ufd`` on the routed top, whose report lists every partition
clock pin under its own clock (build/warta_ufd/reports/clocks_SS.rpt and clocks_FF.rpt). The register means come
from ``make clocks-flat``, whose report lists each partition's register mean (build/flat/clocks_SS.rpt and
clocks_FF.rpt). The committed excerpts, runs/reports/top_clocks.txt and top_clocks_flat.txt, keep only the ranges.
Detailed routing moved the ``core_clk`` pins to 205.6 to 237.4 ps at SS (31.8 ps of spread), against 232.4 to
246.9 ps at the tree stage that the balance used (U1). The ECO stage then balances them on the extracted routes
(``flow/warta_ufd/balance.tcl``). Clock cells that drive only partition pins take the next slower flavour while no
pin passes the latest and the partitions' pins keep their setup and hold. The balance aimed at 237.4 ps, and its 14
swaps (10 more were refused) left the pins at 227.7 to 237.7 ps (9.9 ps, build/warta_ufd/reports/5_balance.rpt).
``u_engine7`` and ``u_engine3`` stay earliest, at 227.7 and 229.0 ps. The balance cannot bring the latest pin
earlier, and it leaves the top's registers alone (434.2 to 530.9 ps at SS after it), since the port budgets follow
their mean.

.. list-table:: Clock arrival per partition, routed top of runs/clean-signoff-1.rst (ps)
   :header-rows: 1

   * - partition
     - row
     - pin, SS
     - pin, FF
     - register mean, SS
     - register mean, FF
   * - ``u_engine0``
     - south
     - 236.2
     - 166.5
     - 470.9
     - 321.6
   * - ``u_engine1``
     - south
     - 237.7
     - 171.6
     - 471.9
     - 326.9
   * - ``u_engine2``
     - south
     - 237.2
     - 168.6
     - 471.4
     - 323.7
   * - ``u_engine3``
     - south
     - 229.0
     - 156.0
     - 463.8
     - 311.2
   * - ``u_engine4``
     - north
     - 233.8
     - 177.1
     - 469.2
     - 333.2
   * - ``u_engine5``
     - north
     - 237.3
     - 178.5
     - 471.4
     - 333.6
   * - ``u_engine6``
     - north
     - 235.9
     - 176.1
     - 470.1
     - 331.0
   * - ``u_engine7``
     - north
     - 227.7
     - 162.5
     - 463.0
     - 317.8

The ``ring_clk`` pins of the same reports lie at 316.9 to 346.4 ps at SS and 234.7 to 259.4 ps at FF.

Open points
-----------

- U1. The balance rests on placement and global routes, and detailed routing moves the partition pins. In the
  three builds routed up to runs/top-route-6.rst it moved them by up to 33 ps. A scratch timing of the routed
  database of runs/top-route-5.rst at SS, once on its extraction and once on the placement estimate, puts the
  differences on a few stages rather than spread along the paths: the node ``clktree_core_clk_0_1`` (shared by
  ``u_engine1`` and ``u_engine5``) is 15.6 ps slower routed, the leaf buffer of ``u_engine7`` 20.1 ps faster and the
  delay buffer ``clkdelay_core_clk_9_0`` of ``u_engine6`` 15.4 ps faster, while the root stages agree within 5 ps.
  The balance's global routes hold only the clock nets, and the global-route stage routes those nets again among
  all the others, so the balance never sees the layers that they end on. runs/top-route-9.rst tested this on the
  global routes of all nets: with capacity held back the gated subtrees' nets detour through the strip (one
  eight-sink net of 22 um took 34.7 ps of wire against 9.1 ps), and the pins came 10 to 15 ps later than on the
  tree stage's routes. Since runs/top-route-6.rst the ECO stage balances the pins again on the extracted routes. In
  runs/clean-signoff-1.rst, on the 44 um strip of 9d391db, the pins lay at 232.4 to 246.9 ps at SS after the tree
  stage and at 205.6 to 237.4 ps after routing, and the ECO stage's balance left 227.7 to 237.7 ps. The 245 ps pin
  budget is now met on the routed top. The top's registers keep the tree stage's aim, and their skew stays open. It
  is 96.8 ps at SS in that build, against 73.2 ps on the repaired global routes of the trial in
  runs/top-route-10.rst.
- U4. The groups stay over the 20 ps bound. Aiming each group from its slack on both sides, with the BUFx2 as a
  fine step only, is the planned change.
- U5. The port stages are aimed at the partitions' mean, which only the link stages need, and the late clock takes
  the margin to the ``edge_*`` pins.
- U7. The tree stage does not report shift-mode hold between the top's groups.
- The SRAM taps land close to the report's lower bound, so a later tap on another placement can fail
  ``sram_lead_core_clk`` without any change to the aim.
