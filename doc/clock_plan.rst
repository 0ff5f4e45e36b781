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
never drops by more than the hold slack into the macro allows, and it is clamped to -15 to 60 ps. The record banks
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
builds only the subtrees below the taps and the clock gates. Above them ``flow/warta_ufd/clock_partitions.tcl``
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
nets, with the layer adjustments of global routing, and balances on the parasitics of those routes. Global routing holds
back 20 to 30% of M2 to M7. With that, the gated subtrees' nets detour through the lower strip once the data nets
are routed, and the top's registers spread over 139 ps on the global routes against 37 ps on the tree stage's
clock routes; with none held back they spread over 51 ps, but detailed routing could not realise those routes in
the strip (runs/top-route-9.rst). The strip's height is the cause shared by both.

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

The two sides do not scale alike between the corners. The partition's tree keeps 67% of its SS delay at FF (154.7
against 232.2 ps), while the top's SLVT chain buffers keep only a little over half. A group that meets its partition
at SS is therefore early at FF, and the balance splits the difference between the two corners (U4). The BUFx2 keeps
less of its delay at FF than the BUFx4, so it also moves the two corners apart.

Engine figures
--------------

The figures come from the signed-off engine of runs/engine-route-4.rst (``make clocks-ufd_engine``,
runs/reports/engine_clocks.txt), on the extracted parasitics of the routed database, with the SDC's driving cell on
the clock port.

.. list-table:: Engine clock arrivals (ps)
   :header-rows: 1

   * - quantity
     - SS
     - FF
     - limit
   * - ``core_clk`` registers (4,718), min / mean / max
     - 229.2 / 256.4 / 291.0
     - 143.5 / 164.8 / 192.2
     -
   * - ``core_clk`` SRAM pins (18), min / mean / max
     - 247.0 / 289.4 / 319.9
     - 152.6 / 183.2 / 201.4
     -
   * - ``core_clk`` insertion delay, latest sink
     - 319.9
     - 201.4
     - 350
   * - ``core_clk`` skew between registers
     - 61.8
     - 48.7
     - 80
   * - mean SRAM pin lead on the register mean
     - -33.0
     - -18.4
     - -35 to 60
   * - ``core_clk`` clock gate pins (72), min / mean / max
     - 128.2 / 180.0 / 215.4
     - 85.1 / 114.0 / 133.4
     - 350
   * - ``ring_clk`` registers (187), min / mean / max
     - 95.7 / 100.4 / 105.5
     - 57.7 / 62.8 / 67.0
     - 150
   * - ``ring_clk`` skew between registers
     - 9.8
     - 9.3
     - 80
   * - ``ring_clk`` clock gate pin (1)
     - 54.4
     - 32.7
     - 150

The clock report takes the 18 SRAM pins together (two on each of the eight record banks, one on each of the two
list memories), so it gives no routed figure per macro type. The leads aimed per type come from the tree stage's
log, in its last round:

.. list-table:: SRAM leads aimed at the tree stage (ps)
   :header-rows: 1

   * - macro type
     - setup in / out, hold in
     - lead aimed
   * - record bank, fakeregfile_128x64 (8, ``rclk`` and ``wclk``)
     - -13.8 / 337.9, 7.2 (``g_bank[5]``)
     - -15.0 on all eight (lower bound)
   * - list memory, fakeram7_256x32 (2, ``clk``)
     - 119.7 / 548.4, -16.4 (``g_list[0]``)
     - 7.5 (``g_list[0]``), -4.3 (``g_list[1]``)

Over the 18 pins the aim averages -13.2 ps, and the routed mean lead is -33.0 ps at SS, so the taps landed about
20 ps late, at the edge of what the report's lower bound allows for. At that lead the SRAM pins set the engine's
insertion delay (319.9 against 291.0 ps for the registers at SS). The engine is inside its 350 ps but above the
planned 300 ps. The clock report keeps the SDC's driving cell on the port, which the views leave off, and its
register mean runs 24.2 ps later than the views' latency at SS (256.4 against 232.2 ps).

Top figures
-----------

The top of runs/top-route-6.rst, built on that engine, is routed to GDS. On the routed top the flat insertion delay
is 557.0 ps at SS to the partitions' flops and SRAM pins (375.8 ps at FF), 579.7 ps to the top's own flops and
462.5 ps on ``ring_clk``, all within 595 ps. The crossing skew is 121.4 ps at SS and 101.6 ps at FF against 100,
worst from ``u_engine0``'s ``edge_valid`` register to the link stage's output gate at SS. The ``core_clk``
partition pins reach 258.9 ps, 13.9 ps over their 245 ps budget, and the top's own registers skew by 114.5 ps at SS
against 80 (runs/reports/top_clocks.txt and top_clocks_flat.txt). The tree stage's figures follow, then the routed
ones per partition.

.. list-table:: Top clock figures at the tree stage (ps)
   :header-rows: 1

   * - quantity
     - ``core_clk``
     - ``ring_clk``
   * - partition latency, SS (views) / FF (timed)
     - 232.2 / 154.7
     - 78.6 / 54.2
   * - partition clock pins at SS, min to max
     - 250.9 to 265.4
     - 382.6 to 389.1
   * - partition clock pins at FF, min to max
     - 159.3 to 166.6
     - 242.2 to 257.2
   * - latest pin plus the engine's latest sink, SS (estimate)
     - 585.3 (265.4 + 319.9)
     - 490.5 (385.0 + 105.5)

The balance starts from pins 218.4 to 249.6 ps at SS and delays the early ones to the latest, so the latest
natural pin sets the result, 8.8 ps later than in runs/top-route-4.rst. The flat estimates take the engine's
arrivals with the SDC's driving cell, so they err late.

.. list-table:: Top timing, partitions as their views (ps)
   :header-rows: 1

   * - quantity
     - value
   * - setup / hold after the tree's repair, placement estimate
     - +9.6 / +9.6 (290 hold buffers)
   * - setup at SS before repair on global routes
     - -116.4 (the bounded path from ``core_rst`` into the ring master's status synchronizer)
   * - hold at FF before repair on global routes
     - -86.5 on 1,541 endpoints (worst into ``g_link[4].u_edge_link.out_data[26]``)
   * - setup at SS / hold at FF after repair on global routes
     - +0.1 / -11.3 (RSZ-0064)
   * - setup at SS / hold at FF after routing, extracted
     - -24.9 (five endpoints) / +5.0
   * - setup at SS / hold at FF after the ECO stage's swaps and clock balance, extracted
     - +2.4 / +5.0
   * - global routing overflow
     - 0

The pins come from ``make clocks-warta_ufd`` on the routed top, which lists every partition clock pin under its own
clock, and the register means from ``make clocks-flat`` (runs/reports/top_clocks.txt and top_clocks_flat.txt, both
on the build of runs/top-route-6.rst). Detailed routing spread the pins over 34.5 ps at SS (222.4 to 256.9 ps),
against 14.5 ps at the tree stage that the balance used (U1). The ECO stage then balances them on the extracted
routes (``flow/warta_ufd/balance.tcl``): clock cells that drive only partition pins take the next slower flavour
while no pin passes the latest and the partitions' pins keep their setup and hold. Its 21 swaps left the pins at
243.3 to 258.9 ps (15.6 ps); ``u_engine7`` stays 13.6 ps early, because its own two buffers reached RVT. The balance
cannot bring the latest pin earlier, and it leaves the top's registers alone, since the port budgets follow their
mean.

.. list-table:: Clock arrival per partition, routed top (ps)
   :header-rows: 1

   * - partition
     - row
     - pin, SS
     - pin, FF
     - register mean, SS
     - register mean, FF
   * - ``u_engine0``
     - south
     - 258.9
     - 171.1
     - 493.5
     - 326.5
   * - ``u_engine1``
     - south
     - 256.9
     - 183.0
     - 491.4
     - 338.5
   * - ``u_engine2``
     - south
     - 256.9
     - 178.6
     - 491.5
     - 334.1
   * - ``u_engine3``
     - south
     - 255.7
     - 169.7
     - 490.6
     - 324.9
   * - ``u_engine4``
     - north
     - 251.2
     - 182.8
     - 486.7
     - 338.6
   * - ``u_engine5``
     - north
     - 258.6
     - 184.0
     - 493.5
     - 339.2
   * - ``u_engine6``
     - north
     - 258.6
     - 182.0
     - 493.1
     - 337.1
   * - ``u_engine7``
     - north
     - 243.3
     - 169.2
     - 478.9
     - 324.8

Open points
-----------

- U1. The balance rests on placement and global routes, and detailed routing moved the partition pins by up to
  33 ps in each of the three builds routed so far. A scratch timing of the routed database of runs/top-route-5.rst
  at SS, once on its extraction and once on the placement estimate, puts the differences on a few stages rather
  than spread along the paths: the node ``clktree_core_clk_0_1`` (shared by ``u_engine1`` and ``u_engine5``) is
  15.6 ps slower routed, the leaf buffer of ``u_engine7`` 20.1 ps faster and the delay buffer
  ``clkdelay_core_clk_9_0`` of ``u_engine6`` 15.4 ps faster, while the root stages agree within 5 ps. The balance's
  global routes hold only the clock nets, and the global-route stage routes those nets again among all the others,
  so the balance never sees the layers that they end on. runs/top-route-9.rst tested this on the global routes of
  all nets: with capacity held back the gated subtrees' nets detour through the strip (one eight-sink net of 22 um
  took 34.7 ps of wire against 9.1 ps), and the pins came 10 to 15 ps later than on the tree stage's routes. Since
  runs/top-route-6.rst the ECO stage balances the pins again on the extracted routes (15.6 ps of spread left); the
  latest pin (258.9 ps at SS there) came under the 245 ps budget only on 79ef100's global routes (242.7 ps), with
  the partitions' root buffer removed and no capacity held back, which detailed routing could not finish.
  The top's registers keep the tree stage's aim and skewed by 114.5 ps in runs/top-route-6.rst.
- U4. The groups stay over the 20 ps bound. Aiming each group from its slack on both sides, with the BUFx2 as a
  fine step only, is the planned change.
- U5. The port stages are aimed at the partitions' mean, which only the link stages need, and the late clock takes
  the margin to the ``edge_*`` pins.
- U7. The tree stage does not report shift-mode hold between the top's groups.
- The SRAM taps land close to the report's lower bound, so a later tap on another placement can fail
  ``sram_lead_core_clk`` without any change to the aim.
