Chip integration notes
======================

The chip takes Warta-UFD as one hard macro, ``warta_ufd``, of 620.514 x 285.660 um (177,256 um2,
runs/top-route-2.rst, runs/reports/top_targets.txt). The macro holds the eight ``ufd_engine`` partitions in two rows
over a 36 um strip along its south edge, and the strip holds every top register. The chip sees two clocks, two
reset pins, the syndrome and grown-edge links on the south edge, and the register ring and the scan ports on the
west edge. The north and east edges carry no pins. Signals use M2 to M7 inside the macro, and M8 and M9 carry its
supply, with the supply pins on M9. The ports, link formats and registers are given in doc/interface.rst, and these
notes cover what the chip needs around them.

The macro is not signed off yet. Its figures below come from two builds, and each names its run record:

- the engine of the current RTL (runs/engine-route-4.rst), routed, extracted and passed by a whole sign-off run,
- the top rebuilt on that engine (runs/top-route-4.rst), whose record reaches global routing.

Where the rebuilt top has no figure yet, we give the previous top build (commit ce52ab8, runs/top-route-2.rst) and
say so. That build ran on an engine of the earlier RTL.

Hand-off views
--------------

``make views`` builds both levels to GDS and the partition's abstract, copies the views into
build/views/ufd_engine/ and build/views/warta_ufd/, and ends with ``make views-check`` (scripts/check_assembly.py).
That check compares the top's GDS with its final DEF and the partition's own GDS. The die box, every partition's
place and orientation and the partition's layout must match, and every master must have a layout except the
kit's SRAM models. Every stage is redone only when its inputs change. The target runs no sign-off, and the chip
should take views only from a build whose ``make signoff`` has passed, which so far is the engine of
runs/engine-route-4.rst alone.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/views/LEVEL/
     - made by
     - use
   * - GDS of the macro
     - warta_ufd/6_final.gds
     - ``make gds-warta_ufd``
     - the layout to place, with the eight partitions' GDS merged in
   * - GDS of the partition
     - ufd_engine/6_final.gds
     - ``make gds-ufd_engine``
     - the partition's layout, for checks of the partition alone
   * - LEF
     - ufd_engine/ufd_engine.lef, warta_ufd/warta_ufd.lef
     - ``make abstract-LEVEL``
     - the partition's abstract has pins on M4 and M5 and every layer from M1 to M6 obstructed, and is read when
       the top is placed or routed again. The top's is the macro's abstract for the chip.
   * - Liberty
     - LEVEL/LEVEL_ss.lib, _ff.lib, _tt.lib
     - ``make abstract-LEVEL``
     - timing model at SS, FF and TT, one corner a session, from the functional SDC with propagated clocks and no
       driving cell on the inputs
   * - netlists
     - ufd_engine/6_final.v, warta_ufd/6_final.v
     - final stage of ``make gds-LEVEL``
     - the top's netlist instantiates ``ufd_engine`` eight times (``u_engine0`` to ``u_engine7``) and the
       partition's netlist defines it, without taps, endcaps, fill or decaps, for timing, equivalence and
       gate-level simulation
   * - parasitics
     - ufd_engine/6_final.spef, warta_ufd/6_final.spef
     - final stage of ``make gds-LEVEL``
     - one extraction per level with the kit's rules, which hold one process corner, used at every corner
   * - constraints
     - LEVEL.func.sdc, LEVEL.shift.sdc
     - copies of constraints/
     - the functional and shift modes of each level

The ECO stage renames every register named after a port with a ``_reg`` suffix (``edge_data_reg[95]``), and the
SPEF follows the netlist's names.

Some views need care:

- No top build with a record has reached the top's abstract stage yet (runs/top-route-4.rst ends at global routing),
  so there is no LEF or Liberty of ``warta_ufd`` to take. Until there is, the chip times the macro from its netlist
  and SPEF with the partition's Liberty, as the top's own sign-off does, and takes its outline and pins from the GDS
  or the top's final DEF.
- The SRAM macros (``fakeregfile_128x64`` and ``fakeram7_256x32``, 80 in all) have no layout in the ASAP7 kit. The
  GDS keeps them as empty cells of those names, which must be replaced by real macro layouts before tape-out. Their
  timing views exist at the typical corner only, so every timing, power and IR figure that touches them is an
  estimate, and the SDCs give their cells twice the standard-cell derate.
- The SDCs are not plain SDC. They source the sign-off tool's /opt/signoff/sdc.tcl for ``at_mean_arrival``, so
  they must be read in an OpenSTA session that has that file, with the design's clock trees present.

Pins
----

Signal pins are 0.24 um long, on M5 along the south edge and on M4 along the west edge. The floorplan script
(flow/warta_ufd/floorplan.tcl) spreads each group evenly between the positions below, and the pin placer moves
each pin onto the nearest track of its layer, so the final DEF gives the exact coordinates.

.. list-table:: South edge, west to east, M5
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
   * - ``syn_data[0]`` to ``syn_data[127]``
     - 4.160 to 302.257
     - 2.347
   * - ``syn_valid syn_last syn_ready core_rst_n core_clk edge_valid edge_last edge_ready``
     - 306.257 to 314.257, ``core_clk`` at 310.828
     - 1.143
   * - ``edge_data[0]`` to ``edge_data[127]``
     - 318.257 to 616.354
     - 2.347

The west edge holds 429 pins, south to north at a pitch of 0.653 um. The ring pins come first, next to the ring
master at the west end of the strip, then ``scan_en`` and the top's own chains, and the partitions' chains follow
in chain order.

.. list-table:: West edge, south to north, M4
   :header-rows: 1

   * - pins
     - y (um)
   * - ``ring_clk``
     - 3.160
   * - ``ring_rst_n``
     - 3.813
   * - ``ring_in_valid``, then ``ring_in_data[0]`` to ``ring_in_data[31]``
     - 4.465 to 25.351
   * - ``ring_out_valid``, then ``ring_out_data[0]`` to ``ring_out_data[31]``
     - 26.003 to 46.888
   * - ``scan_en``
     - 47.541
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 160 to 179 (the top's chains)
     - 48.194 to 73.648
   * - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 159 (chains of ``u_engine0`` to ``u_engine7``)
     - 74.300 to 282.500

Clocks and port budgets
-----------------------

``core_clk`` (1.111 ns) enters at the centre of the south edge on M5 and ``ring_clk`` (10 ns) at the south end of
the west edge on M4. The two are asynchronous, and in shift mode both run at 10 ns. The SDCs give each clock 30 ps
of setup and 8 ps of hold uncertainty in either mode. The clock budgets and the arrivals measured on both levels are
given in doc/clock_plan.rst.

Every port delay in the SDCs counts from the clock arrival at the block's register nearest its mean register
arrival (``at_mean_arrival``, which names that register's clock pin as ``-reference_pin``). The chip's registers
on the links must therefore be balanced to that arrival. The top's tree aims its own register groups at the
partitions' mean register arrival, that is the partition clock pin plus the partition's register mean from its
pin. At the tree stage of runs/top-route-4.rst this comes to 467.4 to 473.0 ps at SS and 298.7 to 308.6 ps at FF
(the pin arrivals plus the partition latency in doc/clock_plan.rst). These figures rest on global routes, and
``make clocks-warta_ufd`` and ``make clocks-flat`` give the routed ones. The previous top build, routed and
extracted, put its own registers at 490.8 / 521.1 / 575.9 ps at SS (min / mean / max) and its latest engine sink at
699.8 ps against the flat 595 ps (runs/top-route-2.rst, runs/reports/top_clocks.txt).

Port budgets
^^^^^^^^^^^^

The functional SDC (constraints/warta_ufd.func.sdc) sets these budgets. Every input is driven by a
``BUFx4_ASAP7_75t_R``, every output carries 4 fF, and ``edge_valid``, ``edge_last`` and ``edge_data`` carry 10 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - clock
     - interface
     - ports
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - ``core_clk``
     - syndrome link
     - ``syn_valid syn_last syn_data`` in, ``syn_ready`` out
     - 440 / 0
     - 440 / 0
   * - ``core_clk``
     - grown-edge link
     - ``edge_ready`` in, ``edge_valid edge_last edge_data`` out
     - 500 / 0
     - 500 / 0
   * - ``core_clk``
     - core scan chains (bits 20e to 20e + 18, and 160 to 178)
     - ``scan_in``, ``scan_out``
     - 440 / 0, setup over two cycles
     - false path
   * - ``core_clk``
     - scan enable
     - ``scan_en``
     - 0, held at 0 by case analysis
     -
   * - ``core_clk``
     - core reset
     - ``core_rst_n``
     - 0, at most 1,000 ps to the synchronizer's first flop, no hold check
     -
   * - ``ring_clk``
     - register ring
     - ``ring_in_valid ring_in_data`` in, ``ring_out_valid ring_out_data`` out
     - 4,000 / 0
     - 4,000 / 0
   * - ``ring_clk``
     - ring scan chains (bits 20e + 19, and 179)
     - ``scan_in``, ``scan_out``
     - 4,000 / 0, setup over two cycles
     - false path
   * - ``ring_clk``
     - ring reset
     - ``ring_rst_n``
     - 0, at most 1,000 ps to the synchronizer's first flop, no hold check
     -

In the functional mode the scan inputs reach only the scan flops' SI pins, which ``scan_en`` at 0 deselects, so
their setup is checked over two cycles. The scan outputs are observed in shift mode alone.

.. list-table:: Shift mode (constraints/warta_ufd.shift.sdc), both clocks at 10,000 ps
   :header-rows: 1

   * - clock
     - ports
     - input delay max / min (ps)
     - output delay max / min (ps)
   * - ``core_clk``
     - ``syn_*``, ``edge_*``, ``scan_en`` and the core chains' ``scan_in`` and ``scan_out``
     - 4,000 / 0
     - 4,000 / 0
   * - ``ring_clk``
     - ``ring_*`` and the ring chains' ``scan_in`` and ``scan_out``
     - 4,000 / 0
     - 4,000 / 0

The reset pins carry the same constraints in both modes. Every path between the two clocks ends on the first flop
of a two-flop synchronizer and is bounded at 1,000 ps with no hold check, in both modes. Cell and net delays carry
a 5% derate, and the SRAM cells 10%.

Supply
------

The macro has one supply pair, VDD and VSS (0.63 V at the SS corner). The top's grid (flow/warta_ufd/pdn.tcl)
carries it down to the partitions and to the strip:

.. list-table::
   :header-rows: 1

   * - layer
     - width / pitch (um)
     - role
   * - M9, vertical
     - 1.6 / 21.6, VDD and VSS 0.8 um apart
     - supply pins of the macro, fed from the bumps
   * - M8, horizontal
     - 1.6 / 21.6, VDD and VSS 0.8 um apart
     - spreads the supply under M9
   * - M7, vertical
     - 0.288 / 10.8
     - crosses the partitions and drops onto their M6 supply pins
   * - M5, M6
     - 0.12 and 0.288 / 5.4
     - straps over the strip and the channels, stopping 1.08 um short of the partitions' south and north edges
   * - M1, M2
     - rails on every row
     - standard cells in the strip and the channels

Each pair of M8 and M9 stripes takes 4.0 um of every 21.6 um. The macro's signals stop at M7, so M8 and M9 hold
nothing else.

Bump array
^^^^^^^^^^

The top's IR drop is computed with the macro fed from an area array of bumps, not from its whole M9 grid. The
array is written from the top's final DEF into signoff/warta_ufd.power.toml by ``make power-sources``
(scripts/bump_sources.py). The file in the repository was written from the die of commit ce52ab8, which the
top of runs/top-route-4.rst keeps, because the engine's die is unchanged (runs/reports/engine_targets.txt).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bumps
     - 6 rows by 15 columns, 45 VDD and 45 VSS in a checkerboard
   * - pitch
     - 43.2 um in x, 45.0 um in y
   * - bump centres
     - x = 5.36 + 43.2 j (j = 0 to 14), y = 30.33 + 45 i (i = 0 to 5), VDD where i + j is even
   * - pad
     - 16 um, feeding its own net's M9 stripe under it at nine points 2 um apart
   * - column placement
     - each column over every second VDD and VSS pair of M9 stripes

The sources sit on the M9 stripes, so the IR figures cover the drop inside the macro from M9 down to the cells.
The bumps' and the package's own drop are outside them.

IR drop
^^^^^^^

Each level has its own limit, and ``make ir-sum`` (scripts/ir_sum.py) adds each level's worst drop per rail from
its last whole sign-off run and holds the sum to 3% of the supply.

.. list-table:: Static IR drop, per cent of the supply
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - source
   * - ``ufd_engine``
     - 1
     - 0.51
     - 0.34
     - the sign-off run of runs/engine-route-4.rst, with typical SRAM power (estimate)
   * - ``warta_ufd``
     - 2
     - not measured
     - not measured
     - the top's sign-off run in ``make signoff``, which could not count it on the previous build
       (runs/top-route-2.rst, runs/reports/top_signoff.txt)
   * - sum
     - 3
     - open
     - open
     - ``make ir-sum``, which fails until the top's report exists

Power is estimated at 61.6 mW for one engine (runs/engine-route-4.rst) and at 495.9 mW for the previous top build
with its eight engines (runs/top-route-2.rst), both on typical SRAM views.

Resets
------

``core_rst_n`` (south edge, beside ``core_clk``) and ``ring_rst_n`` (west edge, beside ``ring_clk``) are
active low. Each enters a two-flop synchronizer with no asynchronous clear, so its clock must run while the pin is
low, and the reset asserts and releases two rising edges after the pin changes. The engines follow the top by two
``core_clk`` cycles and one ``ring_clk`` cycle. A pin must stay low for at least 4 cycles of its clock.

The two domains are independent in function, and either can be reset alone (doc/interface.rst gives what each
reset does). At power-on both pins are low while both clocks run. We release ``ring_rst_n`` first and
``core_rst_n`` at least 4 ``ring_clk`` cycles later. Each engine's flag-clear toggle (CONTROL) is reset by the
core reset as its ring domain sees it, so with the other order it is never reset. In silicon that costs at most
one clear of flags that are still clear, but a four-state simulation keeps the toggle unknown, and an engine's
header and overflow flags then read X after their first error.

After the release:

.. list-table::
   :header-rows: 1

   * - reset
     - first transfer
   * - ``core_rst_n``
     - ``syn_ready`` rises 137 ``core_clk`` cycles after the pin rises, of which 128 are the engines' bank clear,
       and the bench's ``core_reset`` test sees the first window taken one cycle later. The first map is that of
       the first window accepted after the reset.
   * - ``ring_rst_n``
     - a ring word sampled on the third rising edge of ``ring_clk`` after the pin rises is served, and the words
       of the first two edges are lost

Both counts hold when the pin meets its synchronizer's setup, and can grow by one cycle otherwise.

Scan
----

The macro has 180 scan chains on ``scan_in[179:0]`` and ``scan_out[179:0]``, stitched after synthesis
(scripts/scan_insert.tcl). Chain ``20e + k`` is chain ``k`` of ``u_engine<e>`` and passes the top on wires and
repeaters only. Every chain holds flops of one clock, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops per chain
   * - 20e to 20e + 18 (e = 0 to 7)
     - engine core chains
     - ``core_clk``
     - 248 or 249 (runs/engine-route-4.rst, runs/reports/engine_scan_shift.txt)
   * - 20e + 19
     - engine ring chain
     - ``ring_clk``
     - 187 (runs/engine-route-4.rst, runs/reports/engine_scan_shift.txt)
   * - 160 to 178
     - top core chains
     - ``core_clk``
     - 256 on the previous top build (runs/top-route-2.rst, runs/reports/top_scan_shift.txt)
   * - 179
     - top ring chain
     - ``ring_clk``
     - 207 on the previous top build (runs/top-route-2.rst, runs/reports/top_scan_shift.txt)

The longest chain of the previous top build is 256 flops against the 300 allowed, and that build held 44,527
scan flops. On the rebuilt top the chain lengths are not measured yet, and ``make scan-shift-warta_ufd`` gives
them.

In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns. Every clock gate takes ``scan_en`` as its
test enable and stays open. Each chain shifts on the rising edge of its own clock, and the two clocks may run in
any phase (the scan-shift simulation puts ``ring_clk`` a quarter period behind ``core_clk``). ASAP7's scan flop
drives the next SI from its inverting output, so a chain with an odd number of flops delivers its data inverted.
The scan-shift simulation (``make scan-shift-ufd_engine`` and ``make scan-shift-warta_ufd``, tb/scan/) shifts a
pattern through every chain of the final netlist and checks its length and inversion. All 20 chains of the engine
pass (runs/engine-route-4.rst), and all 180 of the previous top build (runs/top-route-2.rst).

A shift leaves every register at an arbitrary value, so both domains are reset before functional use, in the
order given above. The bench's ``scan_reset`` test lowers ``core_rst_n`` while ``scan_en`` is still high. The
block has no capture-mode constraints and no test patterns.

Register ring
-------------

The ring ports run on ``ring_clk`` without flow control. A word entering on ``ring_in`` leaves on ``ring_out``
11 cycles later, answered by the node it addresses or passed on unchanged. The hop count in bits 29:26 selects the
node: 0 is the top's register block, and the engines follow in the order 0, 1, 2, 3, 7, 6, 5, 4 (hops 1 to 8).
The word format and the registers are given in doc/interface.rst.

Known limits
------------

signoff/pending lists every open miss with its figure. For the chip these matter:

- The engine meets setup by 1.11 ps at SS and hold by 2.69 ps at FF (runs/engine-route-4.rst). That leaves no
  margin for flat timing, where a block's paths read a few ps worse than alone.
- The engine's SRAM clock pins land 33.0 ps (SS) and 18.4 ps (FF) behind its register mean, inside the clock
  report's -35 to 60 ps but close to its lower bound (runs/engine-route-4.rst, doc/clock_plan.rst).
- The rebuilt top has reached global routing only, with +3.2 ps of setup at SS, +1.7 ps of hold at FF and no
  overflow after repair (runs/top-route-4.rst). Its detailed routing, extraction, sign-off run, flat timing, IR drop
  and clock reports are still to come. Until then the previous top build's misses stand: hold -72.3 ps at FF into
  the north partitions, 591 pins over the slew limit, flat setup -62.7 ps at SS and flat hold -66.7 ps at FF, and 98
  routing markers, 68 DRC markers and one short to VDD at the south row's pin edge (runs/top-route-2.rst,
  runs/reports/top_flat_timing.txt).
- Gate-level simulation of the previous top build stopped at 1 ns in every run, on the find unit's window
  assertion (runs/top-route-2.rst). The assertion now waits for a first reset, and that change has not been
  simulated at the gate level of the top yet.
- On the previous top build the flat port paths missed setup by 16.6 ps at SS (runs/top-route-2.rst,
  runs/reports/top_flat_timing.txt). The port stages are aimed at the partitions' mean arrival, which leaves the
  ``edge_*`` outputs less margin (review case U5, doc/design_review.rst).
- The expansion rate on a long list is 0.677 against one expansion a cycle (runs/expansion-rate-2.rst). On the
  workload the engine of runs/engine-route-4.rst averages 0.387 expansions a cycle and 380 cycles a window against
  at most 800.
- The SRAM views are typical only and their GDS cells are empty.
- The reset simulation (``make reset-sim``) covers power-on reset only, on the RTL as Yosys elaborates it.
- Review cases U1 to U7, T1 and T6 of doc/design_review.rst are open, each with the run that will judge it.
