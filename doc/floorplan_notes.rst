Floorplan notes
===============

The engine partition is a rectangle with its long side on the south edge, where both links enter. Its record
banks sit along the north edge and its list macros on the east side, so the logic between them and the south pins
has one contiguous region. The top places the eight partitions in two rows over a 44 um strip along its own south
edge, and that strip holds every top register. All sizes below are derived by the flow from the netlist it places
(flow/ufd_engine/floorplan.tcl and flow/warta_ufd/floorplan.tcl), so they follow the RTL when it changes.

Engine size
-----------

We size the core from the scan netlist, because the scan flops are 25% larger than the flops synthesis picks:

- core area = (cell area x 1.05 + macro area) / (0.53 - 0.007)
- width = sqrt(1.2 x core area), rounded down to 0.432 um, and height = width / 1.2, rounded down to 0.54 um
- die = core + 2.16 um on every side, for the pins and the supply straps' ends

The factor 1.05 allows for the buffers and upsizing that placement adds, and 0.007 is the share of the core that
taps and endcaps take at a 25 um tap distance. Utilization is measured as (cells + taps + macros) / core area and
must land at 53% +- 2 points after placement; scripts/check_floorplan.tcl holds it to that.

.. list-table:: Engine size at FWD_DEPTH = 8 (runs/engine-place-3.rst)
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis
     - 33,845
   * - cell area after scan insertion
     - 4,750 um2
   * - macro area (8 x 280.9 + 2 x 351.1)
     - 2,949 um2
   * - core
     - 134.784 x 112.320 um
   * - die
     - 139.104 x 116.640 um
   * - utilization after placement
     - 0.520

The bank row needs 4 x (8.36 + 12 + 8.36) = 114.88 um of core width. Below that the flow widens the core and keeps
the aspect ratio, so utilization drops and the floorplan check fails.

Engine macros
-------------

- The eight banks (``g_bank[i].u_bank.u_macro``, fakeregfile_128x64) form four mirrored pairs along the north edge,
  centred. In each pair the left bank is MY and the right one R0, so both pin edges face a shared 12 um channel.
  Neighbouring pairs abut back to back. Banks 2p and 2p+1 form pair p, counted west to east.
- The two list macros (``g_list[j].u_list.u_macro``, fakeram7_256x32) stand on the east edge below the banks, 2.16 um
  (two halos) under them. ``g_list[0]`` is MY and ``g_list[1]`` is R0, facing each other across a 12 um channel.
- Macros are found by master name and placed with -exact, with y on the 48 nm M4 track pitch so that their M4 pins
  sit on tracks.
- The macro halo is 1.08 um (four rows). Each macro group with its channels and halos is one keep-out box. Rows are
  cut out of it and a hard placement blockage covers it, so no standard cell, tap or endcap sits in a pin channel.
  A strip narrower than 6 um between a keep-out and the core edge joins the keep-out, because a row that short
  would hold only endcaps.

Engine pins
-----------

Signal pins use M5 on the south edge and M4 on the west and east edges, 0.24 um long.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - south, west half
     - ``syn_data[0]`` to ``syn_data[127]``, west to east
   * - south, centre (8 um)
     - ``syn_valid syn_last syn_ready core_rst_n core_clk busy edge_valid edge_last edge_ready``
   * - south, east half
     - ``edge_data[0]`` to ``edge_data[127]``, west to east
   * - west, below the bank keep-out
     - ``scan_en``, then ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 19, then ``ring_clk ring_rst_n ring_in_valid
       ring_in_data[0..31]``, south to north
   * - east, below the list keep-out
     - ``ring_out_valid ring_out_data[0..31]``, south to north

Scan pins run south to north in chain order because the stitcher cuts each clock's flops into bands by height,
chain 0 lowest. Each chain runs east along the lower half of its band and back west along the upper half, so it
starts and ends near its pins.

Engine layers and supply
------------------------

Signals route on M2 to M6 and clocks on M4 to M6 (top_layer M6 in signoff/ufd_engine.limits.toml). The grid has
M1 and M2 rails on every row, M5 straps (0.12 um, 2.7 um pitch) that run over the macros and drop onto their M4
supply pins, and M6 straps (0.288 um, 5.4 um pitch), which are the block's supply pins. At a 5.4 um M5 pitch the
worst drops (1.20% on VDD, 1.05% on VSS, runs/engine-route-2.rst) sat on the short rail segments in the channels
between the bank pairs and beside the outer banks, fed only where an M5 strap crosses them, with the macros' clock
buffers there. Halving the M5 pitch halves the rail length to the nearest strap, and the drop along a rail with its
load spread along it falls with the square of that length; the routed engine gives 0.51% and 0.34%
(runs/engine-route-3.rst). M7 and above stay free for
the top, which runs the north row's link wires over the south row on M7.

Partition port budgets
----------------------

Every engine link input is driven by a top link-stage flop in the south strip, and every link output is captured by
one. The worst wire belongs to the north row, about 120 um on M7 over the south row plus the 12 um channel. The
delays below are at SS for the path's pieces as placed (SDFHx1 LVT, BUFx4 RVT repeaters).

.. list-table:: Setup, core_clk (1,111 ps)
   :header-rows: 1

   * - piece
     - input path (ps)
     - output path (ps)
   * - top flop clock to QN
     - 64
     -
   * - two repeaters, the second driving 18 fF of M7
     - 114
     - 114
   * - wire RC (150 um of M7 with a repeater midway)
     - 20
     - 20
   * - top flop setup
     -
     - 25
   * - skew between top and engine registers across the boundary
     - 100
     - 100
   * - sum
     - 298
     - 259
   * - budget (set_input_delay / set_output_delay -max)
     - 300
     - 300

Both budgets leave the engine more than 700 ps for the path from its pin to its first register or from its last
register to its pin, which it registers once at the port.

For hold we count from the engine's mean register arrival, which the top's tree matches within about 10 ps. The
earliest input is the top flop's clock to QN at FF (32 ps) plus one repeater (21 ps) less 10 ps, so 43 ps. Every
engine input nevertheless takes 0 ps as its -min input delay: sign-off's shift mode holds every input's minimum
delay at 0 ps or less, the same inputs reach the scan muxes in that mode, and the flow repairs hold in the
functional mode only. With 20 ps in the functional SDC, the engine of runs/engine-route-3.rst failed shift-mode hold
by 9.8 ps on 65 input paths. On outputs the top flop needs 3 ps of hold and up to 10 ps of skew, less at least
21 ps of repeater, which asks nothing of the engine; we take 0 ps as the -min output delay.

The engine's core_rst_n is a synchronous input from a top flop and carries the link budget. Ring ports, ring_rst_n
and scan chain 19 are on ring_clk (10 ns). A ring word passes from one engine's output register over a direct wire
to the next engine's input register, so we split the period as 4 ns inside each engine and 2 ns for the wire: the
engine's ring input and output delays are 6,000 ps, with -min 0 ps as for the links. The top keeps its
locked 4,000 ps at its own ring pins.

Loads are 4 fF on every engine output, a repeater's pin and about 20 um of wire. Inputs are driven by BUFx4, like
the top's pins. In functional mode scan inputs and outputs carry false paths at both levels, because they serve only
the SI pins and the chains' last flops, which shift at 10 ns.

Top size
--------

- core width = column offset + 3 x column pitch + engine die width + 12 um, rounded down to 0.054 um, where the
  column pitch is engine die width + 12 um rounded down to 13.68 um (150.48 um), and the column offset is
  2.16 um + 12 um rounded down to 13.68 um, less the 2.16 um margin (11.52 um)
- core height = 44 um strip + 2 x engine die height + 12 um, rounded down to 0.54 um, plus 0.54 um
- die = core + 2.16 um on every side

Partition origins sit on 13.68 um in x and on 0.192 um in y. Both are multiples of the engine's routing track
pitches (0.144 um in x, 0.192 um in y), so the engine's pins stay on the top's tracks, and 13.68 um is also a
multiple of the global router's 0.57 um gcells, which count from the die's origin (see the routing markers below).
The column pitch is rounded down to that grid, which leaves every channel between columns at 11.376 um and the
channel west of the first column at 11.52 um. Channels of about the same width separate the outer columns from the core's west and east
edges, because the west column's ring and scan pins and the east column's ring outputs face them. With the
partitions flush against the core edge, those pins had only the 2.16 um die margin for their wires, and global
routing overflowed there on M3 and M5 (runs/top-route-2.rst).

.. list-table:: Top size at FWD_DEPTH = 8
   :header-rows: 1

   * - quantity
     - value
   * - cells after synthesis (eight engines as black boxes)
     - 14,388
   * - engine die
     - 139.104 x 116.640 um
   * - top core
     - 614.034 x 289.440 um
   * - top die
     - 618.354 x 293.760 um (181,648 um2)

The top floorplan is about 546 x 250 um once an engine is near 24,000 cells.

Strip height
------------

The strip is sized by its horizontal wiring, not by its cells, which fill about a quarter of it. The link buses
run along the strip between the port stages at the south pins and each partition's link stages, so a vertical cut
through the strip near its centre is crossed by about 970 nets on the placed top (bounding boxes of the placed
netlist, runs/top-route-2.rst). The partitions use M2 to M6 themselves, so these nets have only the strip's
horizontal layers. With 20% of them held back for detailed routing, M2, M4 and M6 give about 47 tracks per um of
strip height, so the planned 20 um strip held about 940 tracks. Its global routing still had overflow after ten
extra passes on a database without a single hold buffer, and after 22 with the hold buffers (runs/top-route-1.rst).
At 36 um the strip held about 1,700 tracks and routed, but only with 20 to 30% of every layer held back, and with
that the clock nets below the strip's gates and taps detoured on the global routes: the top's registers spread
139 ps at SS there, against 37 ps on the tree stage's own clock routes (runs/top-route-9.rst). With less held back
the detours shrank and detailed routing no longer converged.

The strip is therefore as tall as the die area limit allows: 44 um, which takes the die to 618.354 x 293.760 um
(181,648 um2 of the 181,700 allowed; 45 um would need 182,317). With 10% of M2 to M7 held back, the strip's
horizontal layers give about 52 tracks per um, about 2,300 in all. On that strip the same netlist's registers
spread 77 ps on the global routes before repair and 73 ps after it (runs/top-route-10.rst).

Top placement
-------------

- ``u_engine0`` to ``u_engine3`` form the south row west to east and ``u_engine4`` to ``u_engine7`` the row above,
  all R0, with 12 um plain channels between the partitions and between the rows.
- Rows are cut under the partitions. Every cell of the synthesized top joins the group of an inclusive region over
  the strip, so the dispatcher, the collector, the link stages, the ring master, the port registers and every clock
  gate stay in the strip. Buffers added by repair join no group and may stand in the channels, which therefore hold
  wires and repeaters only. The floorplan check fails if any flop or clock gate lies above the strip.
- Repair places some buffers over a partition or in the die margin, far from any row. Before each legalization they
  are brought into the core and moved to the nearest spot beside the partition that is off every partition, and
  the buffers left in the strip join its group, because the legalizer keeps other cells out of the strip.
- A spot beside a partition is used only where at least 6 um of free core lies beyond the partition's edge. A
  narrower sliver, such as the single row above the north row, cannot hold the buffers of the west pins that
  would pile into it.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - south (M5)
     - ``syn_data[0..127]`` west to east, then ``syn_valid syn_last syn_ready core_rst_n core_clk edge_valid
       edge_last edge_ready`` with core_clk at the centre, then ``edge_data[0..127]``
   * - west (M4)
     - ``ring_clk ring_rst_n ring_in_valid ring_in_data[0..31] ring_out_valid ring_out_data[0..31] scan_en``, then
       ``scan_in`` and ``scan_out`` of chains 160 to 179, then chains 0 to 159, south to north

The top's own chains come first on the west edge, next to the ring pins. With the 44 um strip they stand at 49.5 to
75.7 um (48 to 74 um on the 36 um strip), beside the west column rather than beside the strip that holds their
flops.

Top layers and supply
---------------------

Signals route on M2 to M7 and clocks on M4 to M7 (top_layer M7). The strip and the channels have M1 and M2 rails
and M5 and M6 straps at 5.4 um. M7 pairs (0.544 um) cross the partitions and connect to their M6 supply pins through
a macro grid. M8 and M9 straps (1.6 um, 1.1 um apart, each net every 5.4 um) carry the supply, and M9 holds the
top's supply pins. V6 and V8 arrays use a cut pitch of 0.078 and 0.114 um to keep the via spacing rules.

The drop analysis at the top sees a partition as one instance, and draws its whole current (61.6 mW, 88 mA at SS)
from the middle of each of its 21 M6 VDD pins, about 4.2 mA a pin. With the earlier grid (M7 of 0.288 um every
10.8 um, M8 and M9 every 21.6 um) that current ran up to 5.4 um along M6 to the nearest M7 strap and then up to
10.8 um along M7 (1.39 ohm/um at the sign-off sheet resistance of 0.401 ohm/sq) to an M8 strap, which read 8.71%
(VDD) and 10.28% (VSS) at the middle of ``u_engine5`` (runs/top-route-4.rst). The grid is therefore drawn around
that path:

- The M7 pitch is the column pitch divided by 14 (10.79 um), and one pair stands centred over the middle of every
  partition, so the M6 pins' middles are 0.32 um from a strap of each net.
- The M8 straps follow the partitions' M6 pitch (5.4 um). The two rows put their M6 VDD pins at 2.505 and 3.465 um
  on that pitch, and the M8 VDD strap covers both, so the VDD current climbs straight to M8. The VSS pins lie
  0.384 um below the VDD pins, so they reach the VSS strap through an M7 stub of 0.7 to 1.7 um, which the wider M7
  (0.74 ohm/um) keeps short in resistance.
- M9 follows M8 at 5.4 um, so each 16 um pad covers three stripes of its net.

The pdn stage derives the pitch and both offsets from the placed partitions and their LEF, and stops when the two
rows' pin phases lie further apart than one M8 strap covers. We judged the grid by regridding the routed database
of runs/top-route-4.rst and running the drop analysis on it with that build's powers and the new bump points:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M7 0.288 um at 10.8, M8 and M9 at 21.6 (top-route-4)
     - 8.71%
     - 10.28%
   * - M8 at 5.4, M9 at 10.8, M7 unchanged
     - 4.55%
     - 4.08%
   * - M7 pair over each partition's middle, M8 at 5.4 over the VDD pins, M9 at 10.8
     - 2.15%
     - 2.85%
   * - same, M9 at 5.4
     - 1.59%
     - 2.57%
   * - same, M7 0.544 um with VDD over the middle
     - 1.49%
     - 2.12%
   * - same, M7 pair centred over the middle (the flow's grid)
     - 1.72%
     - 1.74%

These are estimates from another build's placement and powers. The drop of the top's own cells was 1.0% with the
final grid, so most of what remains is the path from a partition's pin middles to M8.

The partitions' macro grid has a halo of 1.08 um (four rows) on their south, west and east edges, so the top's
rails, M5 and M6 straps and their vias stop that far from the engine's M5 signal pins on the south edge and its M4
ring pins on the west and east edges. With no halo the M5 straps ended against the south row's pin edge, and
detailed routing left 98 markers and a short there (runs/top-route-2.rst). With the halo on the south and north
edges only, 104 markers and 11 shorts stayed at the east edges (runs/top-route-4.rst).
Four rows leave the router room for a via from each pin to the next layer beside a strap end.

With the grid halo on all four edges, 60 of 70 markers and all 6 shorts still stood at the east edges facing a
neighbour (runs/top-route-5.rst). Their sources were a top net and the partition's obstruction, and the nets
belonged to repair buffers placed against the edge (``wire21185`` 0.03 um and ``wire20712`` 0.11 um from it)
beside the ring outputs, so the router reached those buffers' pins, and the ring pins beside them, through the
obstructions. The rows had been cut back only on the south and north edges. They were then also stopped 1.08 um short
of the west and east edges, the same as the grid.

That was the wrong cause: with the rows cut back, runs/top-route-6.rst left 170 markers, 164 of them within 1 um
of an east edge. The global router's gcells are 0.57 um wide from the die's origin, and every east edge lies 0.096
to 0.114 um short of a gcell boundary, so the gcell column holding it is 80% inside the partition, whose
obstructions cover M1 to M6, while the router counts it as open. The shorted nets' guides drop from M7 to M2 inside
that column. The west edges lie 0.43 to 0.45 um past a boundary, a quarter inside, and carry 3 markers. The
partitions' origins therefore go on the gcell grid as well as on the 0.144 um track grid, that is on multiples of
13.68 um, with a column pitch of 150.48 um and an 11.376 um channel: each west edge then sits on a gcell boundary
and each east edge 0.024 um into its gcell. The rows' west and east halo is gone again: the rows stop short of the
south and north edges only, with the grid. Built in runs/top-route-7.rst.
The north edge has no pins and keeps half the halo, because a full one leaves a sliver below the core's edge that
no strap reaches.

The same cause stood in y. The partitions' y origins lie on the 0.192 um grid of the M4 and M6 tracks, and the
south row's edge at y = 46.272 um lies 0.102 um past a gcell boundary, so that gcell row is 82% inside the
partitions yet counted open: 33 of the 52 markers of runs/clean-signoff-1.rst stood at the south row's corners
with the strip (y = 46.0 to 46.4 um), and none at the row channel's edges. Both edges cannot sit on the grid at the
rows' origins, since a multiple of 0.57 and 0.192 um is 18.24 um: the nearest row origins (36.48 or 54.72 um) give
the strip 10 um less or a die over the area limit, and rows 127.68 um apart would put the north row's M6 VDD pins
1.92 um off the south row's on the M8 pitch, more than one strap covers. In runs/top-route-11.rst the global
router's grid started on the south row's edge in y (``-grid_origin``). The 12 markers at ``u_engine0``'s south-west
corner went, but 34 stood at ``u_engine1``'s south-east corner (8 before) and 17 at ``u_engine2``'s (none before),
84 in all against 45. The grid's phase in y is therefore not the cause, and the grid starts on the die's origin
again. The markers stand where the channels' wires turn into the strip under the south row's corners, and 899
nets ran more than 40 um down a channel on M3 or M5 in that build. That cause is open.

Top repeaters
-------------

The top's long nets are the link buses from the strip to the north row and the ring wires along the partitions.
On the flow's signal wire (32 ohm and 0.173 fF a um) 200 um has an RC product of 222 ps and 300 um of 500 ps. The
slew at the far end of such a line is about 0.9 RC on top of the driver's own, so near 200 ps at 200 um and 450 ps
at 300 um, against the 320 ps limit, and 300 um also carries 52 fF of wire.
The top's repair put repeaters at most 200 um apart (``-max_wire_length 200``) and keeps 20% margin on slew and
load, because the routed wires come out longer than the placement estimate. The routed top of runs/top-route-2.rst
had 591 pins over the slew limit and a 95.8 fF load against 92.2 fF with no such limit.

The partitions' inputs allow 80 ps (below), and 200 um is too far for that: in runs/top-route-5.rst a BUFx16f
drove ``u_engine7/syn_data[121]`` over 184 um of routed wire at 120.5 ps (SS), and a partition output drove 103 um
to ``place15299/A`` at 417.8 ps. At 100 um the line's RC is 55 ps by the figures above, or about 50 ps of slew at
the far end on top of the driver's own, which leaves the 64 ps that the margin allows under 80. The top's repair
therefore put repeaters at most 100 um apart (``-max_wire_length 100``) in runs/top-route-6.rst.

In runs/top-route-6.rst that made the north row's inputs worse, not better. Their nets cross the south row, 116 um
of partition where no repeater can stand, so the spacing cannot hold there; the worst, into
``u_engine6/syn_data[123]``, was driven across by a BUFx6f in RVT and reached 523 ps (58 pins over their limits
at SS, against 81 before). Those nets need a strong driver at the strip's edge, sized on routed parasitics, or
routes through the channels with repeaters in them.

The routed wires of that build show why a stronger driver alone would not do. Over these distances the wire's own
resistance sets the edge: the net into ``u_engine6/syn_data[123]`` ran 124 um on M7 and another 170 um on M2 to M6
round the ends, 5.4 kohm and 62 fF in the extracted parasitics, so its Elmore delay alone was about 170 ps; the
net behind ``wire19715`` went round through a column channel on M5 and M6 (143 um and 139 um) instead of over the
partition. Two changes follow, both in flow/warta_ufd/route.tcl and applied at every repair_design of the top:

- A partition input whose driver lies more than 40 um away (Manhattan, pin to pin) gets a BUFx6f of its own, set
  1.6 um outside the edge that the pin lies on, in the channel; the long wire then ends at that buffer's input,
  whose limit is 320 ps, and the pin sees a few um of wire. On the tree database of runs/top-route-6.rst this
  gave 174 partition inputs a buffer and placed them legally, and the placement estimate put the worst of the
  listed pins at 10 to 25 ps.
- Repair splits nets above 24 loads: a strip net of 75 loads behind one BUFx8 ran 60 um on M2 and M3 and slewed
  414 ps at SS.

The outputs then set the slew misses. In runs/clean-signoff-1.rst 86 pins missed the limit at SS, the worst at
445 ps, and nearly all were the first cell after a north-row partition's output: ring data leaving the east edges
and running down the column channels to the strip, and grown-edge data leaving the south edges across the south
row, each driven about 130 um by the partition's own output driver. Since runs/top-route-11.rst a partition output
whose furthest load (or output port) lies more than 40 um away gets the same BUFx6f, 1.6 um outside its edge, which
then drives the long wire; repair sizes it with the rest. On that build's tree database 894 outputs and 156 inputs
got one.

That left 60 pins over at SS, the worst at 388 ps, nearly all at the end of 120 to 160 um of M3 or M5 down a
channel. The global routes had those nets on the same layers, and repair on them left no slew miss, so the
estimate's capacitance was short. Against the extracted parasitics of that build, nets with at least 85% of their
length on one layer read these ratios of extracted to estimated capacitance:

.. list-table:: Extracted over estimated capacitance, runs/top-route-11.rst
   :header-rows: 1

   * - layer
     - nets
     - median
     - lower tenth
     - upper tenth
   * - M2
     - 217
     - 1.02
     - 0.75
     - 1.18
   * - M3
     - 881
     - 1.07
     - 0.68
     - 1.35
   * - M4
     - 237
     - 1.19
     - 0.95
     - 1.28
   * - M5
     - 173
     - 1.31
     - 0.98
     - 1.48
   * - M6
     - 201
     - 1.40
     - 1.18
     - 1.50
   * - M7
     - 359
     - 0.82
     - 0.78
     - 1.46

The strip and the channels pack long parallel wires more densely than the blocks that the platform's table was
fitted on. Since runs/top-route-12.rst the top's estimates on global routes scale M3 to M6 by these medians (M7
stays at the platform's figure), and repair on the global routes keeps 30% slew margin instead of 20%, which
covers the upper tenth of M3 (1.35 / 1.07 = 1.26). The placement estimate is unchanged.

The 100 um spacing itself was the larger fault. The global routes of the first try of runs/top-route-7.rst (with
the pin buffers, at 100 um) read setup at -503 ps before repair and -81.5 ps after it, against +15.7 ps after the
tree. Repair had split the crossings of the south row at 100 um, so the repeater meant for the middle of the
partition was legalised into a channel up to 70 um aside, and the global router took the wire round the partition:
the net into ``u_engine7/syn_data[118]`` carried 76 fF and 511 ps, and another ran from the strip through the east
channel and back along the row channel. A straight crossing is short by comparison: about 130 um from the strip to
the row channel on M7 (12.5 ohm and 0.147 fF a um in the flow's layer table) is 1.6 kohm and 20 fF, an RC of about
30 ps. The spacing must therefore be longer than a crossing, and the top's repair is back at 200 um
(``-max_wire_length 200``); the pin buffers keep the partitions' inputs within their limit. That try's detailed
routing was stopped, and runs/top-route-7.rst is the build at 200 um.

The partition's timing views are written with ideal input edges and scalar arcs, so they cannot see a slow edge
at a partition input. In runs/top-route-4.rst an INVx2 in the strip drove ``u_engine5``'s syndrome inputs across
the south row at 462 ps, which the views read as met by 325 ps while flat timing missed by up to 49.9 ps on such
paths. Every input of the views now carries a slew limit of 80 ps (``max_transition``, written by the abstract
stage), which the top's repair keeps to with the same 20% margin and sign-off checks as any pin limit.

Top hold
--------

The top's hold misses at FF lie where a register of the strip captures from a partition output or from a register
of another gated group, with about 300 to 1,000 ps of setup slack at SS. Hold repair on the global routes
stopped after four or five buffers (RSZ-0064), and the ECO stage's flavour swaps cannot add tens of ps, so
runs/clean-signoff-1.rst reached sign-off at -16.4 ps (47 endpoints). A second round on the legalised and re-routed
database finds the paths again. The resizer's buffers on paths behind a partition output did not stay there, so
each endpoint still under the 10 ps margin, with at least 60 ps of setup slack, gets an HB2xp67 delay cell just in
front of its pin, one round at a time (``repair_hold_again`` in flow/warta_ufd/route.tcl). In runs/top-route-11.rst
six such cells took the global routes from -14.1 ps to +10.0 ps, and sign-off read -6.78 ps at FF on 52
endpoints, all from ``u_syn_port``'s skid registers into ``g_link[0].u_syn_link``, so routing and extraction took
16.8 ps from that class. Paths that start in the port stages (``u_syn_port``, ``u_edge_port``) therefore get their
delay cells up to 25 ps. A margin of 25 ps on every endpoint found 5,134 endpoints, where every other class had met
hold at sign-off with 10 ps.

Hold buffers on the routed database were tried first. The top's detailed routing then routes every net again from
its guide, track assignment included: on the routed database of runs/clean-signoff-1.rst with 132 new cells, its
first pass stood at 770 violations after 40% and 28 minutes on four threads, and then stopped on a scan enable pin
without an access point (DRT-1231) next to a new cell. That costs about as much as the first routing, so hold is
settled before it.

Bump array
----------

The top is fed from an area array of bumps over the die, not from its whole M9 grid. The array has 6 rows and 15
columns at a pitch of 43.2 um by 45 um (45 VDD and 45 VSS bumps in a checkerboard), centred on the die, so bumps of
one rail stand 62 um apart on the diagonal. Each bump is modelled as a 16 um pad that feeds every M9 stripe of its
own rail under it at points 2 um apart. ``make power-sources`` writes these points from the final DEF into
signoff/warta_ufd.power.toml (``scripts/bump_sources.py``), and a pad that reaches no stripe of its rail stops it.
The outer pads overhang the die by 1.22 um, because 15 columns at 43.2 um span 620.8 um on a 618.4 um die; the M9
stripes under them stay inside the die.
