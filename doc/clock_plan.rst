Clock plan
==========

Warta-UFD has two asynchronous clocks. ``core_clk`` (1.111 ns) enters at the centre of the top's south edge and
``ring_clk`` (10 ns) at its south-west corner. In each partition both clocks enter at the south edge. Every tree is
built in SLVT buffers (BUFx4, BUFx8, BUFx12f) with M5 wire resistance, and every clock gate is sized to ICGx2 or
ICGx4 in SLVT before the tree. Figures are propagated arrivals from the clock port at SS (0.63 V, 100 C) and FF,
with the SDC's driving cell on the port and the extracted parasitics of the named run. The SRAM views are typical
only, so the SRAM pin figures are estimates.

Partition
---------

The tree builder builds the register tree and a subtree below every clock gate. Left to itself, it hangs the gates
on a shallow tree of their own and delays the ungated registers with a chain of buffers at the root until they meet
the slowest gated branch. That left the gated groups spread from 213 ps (``u_streamer.u_full_gate``, 24 flops) to
282 ps at SS on the routed engine, and with the north-west corner of the ungated tree at 292.5 ps they set the
79.6 ps skew. ``flow/ufd_engine/clock.tcl`` therefore reworks the builder's tree in four steps:

- The trunk chain is cut back as far as the slowest gated branch allows. The floor is the latest mean that any gate
  reaches when hung on the earliest tree net within 45 um of it, and the streamer's outbox gate (240 flops, about
  117 ps from its CLK pin to its flops) sets it.
- A leaf buffer more than 8 um from the centre of its sinks is moved onto it. The builder had left two leaves below
  ``u_find.g_read[0]`` at the branch points of its H-tree, about 40 um from their flops, and that gave the 13 flops
  the 66.3 ps edge at TT.
- Every clock gate is hung again on a tree net that drives only buffers and gates, so that its flops arrive at the
  mean of the ungated registers. Where no net near the gate is late enough, BUFx4 delay buffers go in front of it.
  A net takes at most three gates, and leaf nets take none, so that the ungated registers keep their arrival.
- Each SRAM keeps its own BUFx4 tap beside its clock pins, and the tap's lead on the register mean is set from the
  slack on both sides of the macro, as below.

An earlier SRAM clock takes from the setup slack of the address and write data into the SRAM what it gives to the
read data out through the compare. The lead of each SRAM is therefore moved by half the difference of the two worst
setup slacks, in two rounds on the placement estimate, and it is kept where the hold slack into the SRAM stays
positive. The banks come out with far more slack on the read side (about 300 to 420 ps) than on the write and
address side (10 to 50 ps), so they would take a negative lead of some tens of ps. A lead below zero puts the SRAM
pins behind the register mean and makes them the partition's latest sinks, which the top pays for in its flat
budget. The builds up to runs/engine-route-3.rst held the lead between 0 and 60 ps. The banks ended at the lower
bound, and after routing the SRAM pin mean stood 10.3 ps behind the register mean, with the worst setup path of the
engine into a bank's read address. The lead is now aimed between -15 and 60 ps, which gives that path up to 15 ps,
and the clock report holds the mean lead to -35 to 60 ps, allowing for the taps' landing error.

The partition's port budgets count from its register mean, so its timing view carries that latency.

Measured on the routed engine of runs/engine-route-2.rst (``make clocks-ufd_engine``), before the rework:

.. list-table::
   :header-rows: 1

   * - core_clk
     - SS (ps)
     - FF (ps)
     - budget (ps)
   * - register arrival, min / mean / max
     - 212.9 / 263.0 / 292.5
     - 135.9 / 169.2 / 195.7
     - 350 (max)
   * - skew between registers
     - 79.6
     - 59.8
     - 80
   * - SRAM pins (18), min / mean / max
     - 229.5 / 248.2 / 266.1
     - 141.4 / 162.7 / 182.9
     -
   * - SRAM lead on the register mean
     - 14.8
     - 6.5
     -
   * - clock-gate pins (72), mean
     - 186.4
     - 119.6
     -

The rework has not been routed yet. Both trees below are compared on global routes (the stage's database, routed
again globally with the stage's layer adjustments, parasitics from ``estimate_parasitics -global_routing``, and
``scripts/clock_report.tcl`` pointed at the result):

.. list-table::
   :header-rows: 1

   * - core_clk
     - before, SS (ps)
     - after, SS (ps)
     - before, FF (ps)
     - after, FF (ps)
     - budget (ps)
   * - register arrival, min / mean / max
     - 231.7 / 284.0 / 316.6
     - 252.9 / 279.8 / 305.8
     - 147.6 / 182.1 / 215.8
     - 159.5 / 179.0 / 205.8
     - 350 (max)
   * - skew between registers
     - 84.9
     - 52.9
     - 68.2
     - 46.2
     - 80
   * - SRAM pins (18), min / mean / max
     - 249.7 / 273.3 / 303.2
     - 210.7 / 272.2 / 295.5
     - 154.4 / 181.1 / 210.6
     - 132.1 / 172.6 / 198.4
     -
   * - SRAM lead on the register mean
     - 10.7
     - 7.6
     - 1.0
     - 6.4
     -
   * - clock-gate pins (72), mean
     - 203.7
     - 201.0
     - 130.3
     - 127.4
     -

The same databases give these figures for timing and for the clock edge:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - worst setup slack, SS and FF (ps)
     - -22.7 (``g_bank[4]`` write mask)
     - -13.9 (``g_bank[4]`` write mask)
   * - worst hold slack, SS and FF (ps)
     - -5.4
     - +7.7
   * - slowest register clock edge at TT (ps)
     - 70.1, 15 pins over 60
     - 23.7, none over 60
   * - setup / hold after the stage's own repair on global routes (ps)
     - +0.17 / +10.01
     - +0.54 / +10.02

The insertion delay drops by 10.8 ps at SS and the skew by 32 ps. One trunk buffer goes, and the rest of the gain
is the spread of the gated groups, which the flow hangs within about 23 ps of the ungated mean on the placement
estimate. On global routes the ungated registers spread over 32 ps by themselves at TT, and the gated groups come
out up to 27 ps early against them (``u_find.g_read[3]`` and ``u_growth.g_flags[2]``), since wires to the gates'
subtrees are shorter than the estimate has them. ``ring_clk`` reaches its 187 registers within 12.3 ps at SS.

The remaining setup misses are all into the banks' write and address pins, which is the side that a negative lead
would help. A build with the leads free to fall below zero gave the same -13.9 ps, and one with a 30 um gate
reach and the bound gave -7.5 ps, so the bound costs no setup within the noise of repair on this placement, while
it keeps the SRAM pins from setting the insertion delay. The SRAM taps still land up to about 30 ps off their aim, because
the BUFx4 tap drives the macro's clock pins with an edge of about 100 ps at SS and the placement estimate reads
that delay poorly.

Top
---

The top's clock pin drives one buffer, which feeds two trees of the top's own through a root buffer each
(``flow/warta_ufd/clock_partitions.tcl``). Both halve their sinks along the strip, with a node buffer in the strip
under each half's centre and a repeater on every strip wire over 80 um. One tree ends in a leaf buffer beside each
partition clock pin. The other ends at the top's 39 clock gates and at the taps, each of which drives up to 24
neighbouring ungated registers, and the tree builder builds the subtrees below the gates and taps. A link stage's
ungated registers get a tap of their own, and the bisection never parts the gates and taps of one link stage, so
all of them hang below one node.

Clock routes
~~~~~~~~~~~~

Clock nets route on M4 to M7. The nets of the top's own trees and the clock ports carry a non-default rule of
twice the spacing (0.048 um on M4 and M5, 0.064 um on M6 and M7) at the layers' own width, because the kit's width
tables allow no width between the minimum and five times it. The tree stage routes every clock net before the data
nets, with the layer adjustments of global routing, and balances on the parasitics of those routes.

The global router closes the last free layer over a macro when the layer above it lies outside the routing range.
The partition's abstract obstructs M1 to M6, so with the signal range ending at M7 the router had M7 closed over
every partition, and in the previous build the wire from a column node to its north leaf ran along the strip on M6,
up the column channel on M5 and back along the channel between the rows on M4, 273 um instead of 146 um. The top's
global routing therefore runs up to M8 with no capacity on M8 (``flow/warta_ufd/route.tcl``): M7 stays open over
the partitions, no guide reaches M8, and detailed routing keeps to M2 to M7 as the specification's top layer asks.
On the previous build's tree this alone took the north row's core_clk pins from about 346 ps to 227 to 234 ps at
SS, against 236 to 244 ps for the south row.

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
   * - previous route (273 um on M4 to M6)
     - 4.9 kOhm, 49 fF, 90 ps

A repeater pays once the wire's own delay, 0.38 rcL\ :sup:`2`, exceeds about two BUFx12f delays (18 to 26 ps each
at SS in this tree). On M7 that is about 250 um, beyond the 146 um crossing, over which no repeater could stand
anyway. The 80 um segments along the strip are kept because they also bound the slew at each node.

Partition latency
~~~~~~~~~~~~~~~~~

The top balances against the partition's register mean, counted from its clock pin, at each corner. SS comes from
the arrivals report of the views (``abstract/ufd_engine_arrivals_ss.rpt``). The views carry no FF report, so the tree
stage times the partition's final netlist and parasitics at FF in a session of its own, without a driving cell on
the clock port as in the views' SS session. A figure scaled from SS by the views' clock tree paths, as the previous
flow used, comes out 6 ps late.

.. list-table:: Partition register mean from its clock pin (ps)
   :header-rows: 1

   * - clock
     - SS (views)
     - FF (timed)
     - FF scaled from SS
   * - core_clk
     - 238.9
     - 158.9
     - 165.2
   * - ring_clk
     - 78.1
     - 54.7
     - 57.0

Balance
~~~~~~~

Every figure of the balance is taken at SS and at FF separately, on the global routes:

- A partition pin that is early at both corners, by more than 10 ps at SS and the same share of a buffer at FF, gets
  a buffer in front of its leaf.
- A link stage's group aims at its own partition's register arrival (pin plus latency at the same corner) and every
  other group at the partitions' mean. A group is the registers below one gate or tap.
- The top's root is delayed while every group is still more than 20 ps early, counting for each group the SS delay
  that would leave it equally far off at both corners. A group late by more than 12 ps on that count delays the
  partitions' root instead.
- Each group then gets a chain of BUFx4 buffers, and at most one BUFx2 at its end, that leaves the worse of its two
  corners smallest. The BUFx2 keeps about 50% of its SS delay at FF against the BUFx4's 57%, so it also moves the two
  corners apart. A chain grows by half its remaining length a step, with the buffer delays timed after each step.
- The log prints every group's offset at SS and at FF, and warns when one stays more than 20 ps off.

The two sides do not scale alike between the corners. The partition's own tree keeps 66% of its SS delay at FF,
while the top's SLVT buffers keep 50 to 57%. A group that meets its partition at SS is therefore about
25 ps early at FF, and the balance leaves about half of that at each corner.

Measured at the tree stage and at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the tree stage's log and the stage reports of the top of runs/top-route-3.rst, built on
the engine of runs/engine-route-3.rst, against the previous build (runs/top-route-2.rst) at the same stages.

.. list-table:: Clock arrivals (ps)
   :header-rows: 1

   * - quantity
     - previous build
     - this flow
   * - core_clk partition pins at SS, min to max
     - 256.0 to 349.2
     - 238.3 to 248.3
   * - core_clk partition pins at FF, min to max
     - 160.5 to 245.9
     - 146.0 to 158.4
   * - ring_clk partition pins at SS, min to max
     - 366.7 to 387.1
     - 365.5 to 376.4
   * - partition latency, core_clk, SS / FF
     - 238.9 / scaled
     - 243.2 / 162.5
   * - latest core_clk pin plus the partition's latest register (297.6), SS
     - 616.9
     - 545.9
   * - worst group off its target, SS / FF
     - not logged
     - 30.4 / 26.3 on core_clk, 20.5 / 28.5 on ring_clk

.. list-table:: Timing, partitions as their views (stage reports, ps)
   :header-rows: 1

   * - quantity
     - previous build
     - this flow
   * - worst setup at SS / hold at FF after the tree stage's repair
     - not kept
     - +8.2 / +9.5
   * - hold endpoints / hold cells at the tree stage
     - 674 / 684
     - 308 / 301
   * - worst setup at SS / hold at FF before the repair on global routes
     - -83.8 / -27.3
     - -133.7 / -30.4
   * - worst setup at SS / hold at FF after it
     - +1.3 / +5.9
     - +4.4 / -2.8
   * - global routing overflow
     - 0
     - 0

The eight core_clk pins lie within 10.0 ps of each other at SS and 12.4 ps at FF, and the north row's pins arrive
with the south row's. The ring_clk pins arrive at about 370 ps, after the 245 ps budget, because the ring's balance
delays every pin to its latest, which sits behind the longest channel trunk; the ring's flat insertion of about 500
ps (the engine's latest ring register at 121.3 ps) stays inside 595 ps (review case U6). The groups' offsets stay
over the 20 ps bound, which is the difference in scaling described above (U4).

The hold misses before the repair on global routes sit at the link stages' inputs from the partitions: the tree
stage repairs hold on the placement estimate, whose clock wires are shorter than the global routes that the balance
read. This flow has not yet been routed in detail or extracted, so its flat insertion, crossing skew and sign-off
timing are open until the routed build (review case U1).
