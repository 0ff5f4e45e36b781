Chip integration notes
======================

The chip takes Warta-UFD as one hard macro, ``warta_ufd``, of 618.354 x 293.760 um (181,648 um2), the die of the
clean-checkout build of runs/clean-signoff-1.rst, whose top is not signed off. The macro holds the eight
``ufd_engine`` partitions in two rows over a 44 um strip along its south edge, and the strip holds every top
register. The chip sees two clocks, two
reset pins, the syndrome and grown-edge links on the south edge, and the register ring and the scan ports on the
west edge. The north and east edges carry no pins. Signals use M2 to M7 inside the macro, and M8 and M9 carry its
supply, with the supply pins on M9. The ports, link formats and registers are given in doc/interface.rst, and these
notes cover what the chip needs around them.

The macro is not signed off yet. Its figures below come from three builds, and each names its run record:

- the engine of the current RTL (runs/engine-route-4.rst, rebuilt from a clean checkout in runs/engine-route-5.rst),
  routed, extracted and passed by a whole sign-off run (SIGNOFF PASS),
- the top built on that engine (runs/top-route-6.rst), routed to GDS and extracted, whose sign-off run left the
  items then listed in signoff/pending open,
- the clean-checkout ``make signoff`` of 9d391db (runs/clean-signoff-1.rst), whose engine passes its sign-off run
  and whose top does not (runs/reports/top_signoff.txt). The top's figures below come from this build, and so do
  the correlation of the views and the top's LEF and Liberty, since ``make views`` and ``make correlation`` were
  run on it (runs/reports/views_check.txt, runs/reports/correlation.txt).

Where the routed top has no figure for something, we say so.

Hand-off views
--------------

``make views`` builds both levels to GDS and the partition's abstract, copies the views into
build/views/ufd_engine/ and build/views/warta_ufd/, and ends with ``make views-check`` (scripts/check_assembly.py).
That check compares the top's GDS with its final DEF and the partition's own GDS. The die box, every partition's
place and orientation and the partition's layout must match, and every master must have a layout except the
kit's SRAM models. Every stage is redone only when its inputs change. The target runs no sign-off, and the chip
should take views only from a build whose sign-off has passed. So far only the engine has passed
(runs/engine-route-4.rst, and again in runs/clean-signoff-1.rst), and the top has not.

We ran ``make views`` on the build of runs/clean-signoff-1.rst. It wrote the GDS, netlist, SPEF, functional and
shift SDC, LEF and SS, FF and TT Liberty of both levels into build/views/, and its check of the assembled GDS passed
165 items with none failed (runs/reports/views_check.txt). The eight partitions stand where the top's DEF places
them, and the partition's layout in the top's GDS has the same shapes and instances as its own GDS.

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
       driving cell on the inputs. The scalar arcs assume ideal input edges, so every input carries a slew limit of
       80 ps (``max_transition``), which the chip's drivers must keep to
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

- The build of runs/clean-signoff-1.rst made the top's LEF and Liberty (``make abstract-warta_ufd``, run by
  ``make views``, runs/reports/views_check.txt), but that top is not signed off, so the chip should not take them
  yet. Until it is, the chip times the macro from its netlist and SPEF with the partition's Liberty, as the top's
  own sign-off does, and takes its outline and pins from the GDS or the top's final DEF. Note that the partition's
  Liberty reads setup on the paths that end or start in an engine optimistically (see Timing with the views).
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
pin. The arrivals on the routed top of runs/clean-signoff-1.rst are given below. The partitions' register means
come from the per-partition lines of the flat clock report (``make clocks-flat``, build/flat/clocks_SS.rpt and
clocks_FF.rpt), which the committed excerpt runs/reports/top_clocks_flat.txt leaves out. The other figures are in
that excerpt and in runs/reports/top_clocks.txt.

.. list-table:: ``core_clk`` arrivals on the routed top, runs/clean-signoff-1.rst (ps)
   :header-rows: 1

   * - quantity
     - SS
     - FF
     - limit
   * - partitions' register means, earliest to latest partition
     - 463.0 to 471.9
     - 311.2 to 333.6
     -
   * - top's own registers, min / mean / max
     - 434.2 / 473.8 / 530.9
     - 292.3 / 331.6 / 380.2
     - 595
   * - latest engine sink (flops and SRAM pins)
     - 536.4
     - 371.2
     - 595
   * - partition clock pins, after the ECO stage's balance
     - 227.7 to 237.7
     - 156.0 to 178.5
     - 245

The partition clock pins meet their budget at both corners. The top's own registers do not meet the 80 ps skew
limit (96.8 ps at SS and 87.9 ps at FF), and doc/clock_plan.rst gives the figures per partition.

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

Timing with the views
---------------------

The top's own timing and its sign-off run see each partition through its Liberty view. ``make correlation``
compares the worst slack of each path class in that session with flat timing of both levels' netlists and SPEF.
We ran it on the routed top of the build of runs/clean-signoff-1.rst, and the tables below give its figures
(runs/reports/correlation.txt). The difference is the views' slack minus the flat slack, so a positive difference
is optimism of the views.

.. list-table:: Functional mode, runs/clean-signoff-1.rst
   :header-rows: 1

   * - class
     - corner
     - check
     - views (ps)
     - flat (ps)
     - difference (ps)
   * - inside an engine
     - SS
     - setup
     - none
     - 3.0
     -
   * - inside an engine
     - SS
     - hold
     - none
     - 11.2
     -
   * - inside an engine
     - FF
     - setup
     - none
     - 478.1
     -
   * - inside an engine
     - FF
     - hold
     - none
     - 4.1
     -
   * - top to engine
     - SS
     - setup
     - 97.9
     - 60.3
     - +37.6
   * - top to engine
     - SS
     - hold
     - 122.0
     - 110.7
     - +11.3
   * - top to engine
     - FF
     - setup
     - 498.1
     - 474.8
     - +23.3
   * - top to engine
     - FF
     - hold
     - 58.1
     - 55.1
     - +3.0
   * - engine to top
     - SS
     - setup
     - 119.0
     - 114.7
     - +4.3
   * - engine to top
     - SS
     - hold
     - 20.5
     - 8.1
     - +12.4
   * - engine to top
     - FF
     - setup
     - 492.9
     - 490.8
     - +2.1
   * - engine to top
     - FF
     - hold
     - -12.0
     - -18.4
     - +6.4
   * - between engines
     - SS
     - setup
     - 8180.1
     - 8118.5
     - +61.6
   * - between engines
     - SS
     - hold
     - 254.0
     - 255.0
     - -1.0
   * - between engines
     - FF
     - setup
     - 8892.6
     - 8857.9
     - +34.7
   * - between engines
     - FF
     - hold
     - 126.3
     - 126.2
     - +0.1
   * - inside the top
     - SS
     - setup
     - 2.7
     - 2.7
     - +0.0
   * - inside the top
     - SS
     - hold
     - 23.8
     - 23.8
     - +0.0
   * - inside the top
     - FF
     - setup
     - 467.8
     - 467.8
     - +0.0
   * - inside the top
     - FF
     - hold
     - -16.4
     - -16.4
     - +0.0
   * - port paths
     - SS
     - setup
     - 3.2
     - 4.0
     - -0.8
   * - port paths
     - SS
     - hold
     - 35.0
     - 38.4
     - -3.4
   * - port paths
     - FF
     - setup
     - 171.5
     - 170.2
     - +1.3
   * - port paths
     - FF
     - hold
     - 5.5
     - 5.8
     - -0.3

.. list-table:: Shift mode, runs/clean-signoff-1.rst
   :header-rows: 1

   * - class
     - corner
     - check
     - views (ps)
     - flat (ps)
     - difference (ps)
   * - inside an engine
     - SS
     - setup
     - none
     - 683.9
     -
   * - inside an engine
     - SS
     - hold
     - none
     - 30.6
     -
   * - inside an engine
     - FF
     - setup
     - none
     - 822.7
     -
   * - inside an engine
     - FF
     - hold
     - none
     - 4.1
     -
   * - top to engine
     - SS
     - setup
     - 8805.1
     - 8754.7
     - +50.4
   * - top to engine
     - SS
     - hold
     - 152.7
     - 155.6
     - -2.9
   * - top to engine
     - FF
     - setup
     - 9270.1
     - 9259.7
     - +10.4
   * - top to engine
     - FF
     - hold
     - 72.8
     - 82.4
     - -9.6
   * - engine to top
     - SS
     - setup
     - 9008.0
     - 9003.7
     - +4.3
   * - engine to top
     - SS
     - hold
     - 176.9
     - 161.4
     - +15.5
   * - engine to top
     - FF
     - setup
     - 9381.9
     - 9379.8
     - +2.1
   * - engine to top
     - FF
     - hold
     - 89.6
     - 64.6
     - +25.0
   * - between engines
     - SS
     - setup
     - 8180.1
     - 8118.5
     - +61.6
   * - between engines
     - SS
     - hold
     - 254.0
     - 255.0
     - -1.0
   * - between engines
     - FF
     - setup
     - 8892.6
     - 8857.9
     - +34.7
   * - between engines
     - FF
     - hold
     - 126.3
     - 126.2
     - +0.1
   * - inside the top
     - SS
     - setup
     - 497.2
     - 497.2
     - +0.0
   * - inside the top
     - SS
     - hold
     - 26.9
     - 26.9
     - +0.0
   * - inside the top
     - FF
     - setup
     - 688.3
     - 688.3
     - +0.0
   * - inside the top
     - FF
     - hold
     - 10.9
     - 10.9
     - +0.0
   * - port paths
     - SS
     - setup
     - 408.9
     - 394.8
     - +14.1
   * - port paths
     - SS
     - hold
     - 34.9
     - 37.9
     - -3.0
   * - port paths
     - FF
     - setup
     - 626.5
     - 620.4
     - +6.1
   * - port paths
     - FF
     - hold
     - 5.5
     - 5.6
     - -0.1

The views see no path inside a partition, so the rows of paths inside an engine have no views figure ("none" in the
report). The partition's Liberty arcs are scalar and timed with ideal input edges, so the views cannot see a slow
edge at a partition input either, and every input of the views carries an 80 ps slew limit.

Reading the tables:

- Inside the top the two sessions agree exactly in every row, since both time the same top netlist and SPEF. The
  hold miss there (-16.4 ps at FF in the functional mode) is the figure of the top's sign-off run.
- The largest differences are setup on paths that end or start in an engine, where the views are optimistic. Top
  to engine differs by +37.6 ps at SS in the functional mode and by +50.4 ps at SS in shift mode. Between engines
  differs by +61.6 ps at SS in both modes, but those paths keep more than 8 ns of slack in both sessions.
- Top-to-engine hold differs by +11.3 ps at SS in the functional mode and by -9.6 ps at FF in shift mode, where the
  views are pessimistic.
- Hold of engine to top at FF in the functional mode reads -12.0 ps with the views against -18.4 ps flat
  (+6.4 ps), so the views read this miss 6.4 ps smaller than flat timing does. The flat figure is the one given
  under Known limits. Engine-to-top hold is optimistic in the other rows too, by up to +25.0 ps at FF in shift mode.
- Port paths agree within 3.4 ps in the functional mode. In shift mode their setup at SS differs by +14.1 ps.

We have not traced the paths behind these differences in this build, so they are not yet explained.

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
     - 1.6 / 5.4, VDD and VSS 1.1 um apart
     - supply pins of the macro, fed from the bumps
   * - M8, horizontal
     - 1.6 / 5.4, VDD and VSS 1.1 um apart
     - spreads the supply under M9, VDD straps over the partitions' M6 VDD pins
   * - M7, vertical
     - 0.544 / 10.79, one pair centred over each partition's middle
     - crosses the partitions and drops onto their M6 supply pins
   * - M5, M6
     - 0.12 and 0.288 / 5.4
     - straps over the strip and the channels, stopping 1.08 um short of the partitions' south, west and east edges
   * - M1, M2
     - rails on every row
     - standard cells in the strip and the channels

Each pair of M8 and M9 stripes takes 4.3 um of every 5.4 um, and doc/floorplan_notes.rst derives the grid. The macro's signals stop at M7, so M8 and M9 hold
nothing else.

Bump array
^^^^^^^^^^

The top's IR drop is computed with the macro fed from an area array of bumps, not from its whole M9 grid. The
array is written from the top's final DEF into signoff/warta_ufd.power.toml by ``make power-sources``
(scripts/bump_sources.py), here from the final DEF of runs/clean-signoff-1.rst.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bumps
     - 6 rows by 15 columns, 45 VDD and 45 VSS in a checkerboard
   * - pitch
     - 43.2 um in x, 45.0 um in y
   * - bump centres
     - centred on the die, VDD where row i plus column j is even (i and j counted from 0 at the south-west
       bump), points listed in signoff/warta_ufd.power.toml
   * - pad
     - 16 um, feeding every M9 stripe of its own net under it at points 2 um apart (1,161 VDD and 810 VSS points,
       runs/reports/top_signoff.txt)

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
     - 1.66
     - 1.91
     - the sign-off run of runs/clean-signoff-1.rst (the place of the worst drop was not reported)
   * - sum
     - 3
     - 2.17
     - 2.25
     - ``make ir-sum`` in runs/clean-signoff-1.rst

The drop analysis at the top draws each partition's current from the middle of its M6 supply pins, so the top's
figure is the drop to those points and an estimate of its share; the partition's own run covers the rest. Power is
estimated at 61.6 mW for one engine (runs/engine-route-4.rst) and for the routed top with its eight engines in
runs/signoff.csv, both on typical SRAM views.

Resets
------

``core_rst_n`` (south edge, beside ``core_clk``) and ``ring_rst_n`` (west edge, beside ``ring_clk``) are
active low. Each enters a two-flop synchronizer with no asynchronous clear, so its clock must run while the pin is
low, and the reset asserts and releases two rising edges after the pin changes. The engines follow the top by two
``core_clk`` cycles and one ``ring_clk`` cycle. A pin must stay low for at least 4 cycles of its clock.

The two domains are independent in function, and either can be reset alone (doc/interface.rst gives what each
reset does). At power-on both pins are low while both clocks run, and they can be released in either order.
Each engine's flag-clear toggle (CONTROL) is reset by the core reset as its ring domain sees it, so ``core_rst_n``
must stay low for at least 4 ``ring_clk`` cycles. After a shorter core reset the toggle is never reset. In silicon
that costs at most one clear of flags that are still clear, but a four-state simulation keeps the toggle unknown,
and an engine's header and overflow flags then read X after their first error.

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
     - 248 or 249 (runs/clean-signoff-1.rst, runs/reports/engine_scan_shift.txt)
   * - 20e + 19
     - engine ring chain
     - ``ring_clk``
     - 187 (runs/clean-signoff-1.rst, runs/reports/engine_scan_shift.txt)
   * - 160 to 178
     - top core chains
     - ``core_clk``
     - 256 (runs/clean-signoff-1.rst, runs/reports/top_scan_shift.txt)
   * - 179
     - top ring chain
     - ``ring_clk``
     - 207 (the same run)

The routed top of runs/clean-signoff-1.rst holds 44,311 scan flops on its 180 chains, with none broken and none
off a chain (runs/reports/top_scan_shift.txt). The longest chain has 256 flops, and at most 300 are allowed
(``scan_max_length`` in flow/warta_ufd/setup.tcl).

In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns. Every clock gate takes ``scan_en`` as its
test enable and stays open. Each chain shifts on the rising edge of its own clock, and the two clocks may run in
any phase (the scan-shift simulation puts ``ring_clk`` a quarter period behind ``core_clk``). ASAP7's scan flop
drives the next SI from its inverting output, so a chain with an odd number of flops delivers its data inverted.
The scan-shift simulation (``make scan-shift-ufd_engine`` and ``make scan-shift-warta_ufd``, tb/scan/) shifts a
pattern through every chain of the final netlist and checks its length and inversion. All 20 chains of the engine
and all 180 of the routed top pass in runs/clean-signoff-1.rst.

A shift leaves every register at an arbitrary value, so both domains are reset before functional use, in the
order given above. Scan flops load their scan input while ``scan_en`` is high, so the reset acts from the first
edge after ``scan_en`` falls, and the outputs mean nothing before it. The bench's ``scan_reset`` test lowers
``core_rst_n`` while ``scan_en`` is still high and judges the outputs from the third edge after it falls. The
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

- Neither release 1.0 (ff53352, runs/clean-signoff-2.rst) nor the build of bd5112b on the ring changes
  (runs/clean-signoff-3.rst) is signed off. In the latter the engine passes its sign-off run, and the top's run has
  setup and hold met (+10.4 ps at SS, +1.1 ps at FF) and the misses below on pending rows. The rest of this note
  gives figures of runs/clean-signoff-1.rst where it names that run.
- Detailed routing of that top ended with 127 markers, among them 38 shorts, 11 LVS shorts and 4 M4.S.2 DRC
  markers. 100 markers and every DRC marker lie within 2 um of ``u_engine0``'s south-east corner (x = 152.0 to
  153.9 um, y = 44.9 to 47.1 um), where engine 0's ring outputs run down the channel to repair buffers at its
  mouth in the strip and back up to ``u_engine1``'s ring inputs. 21 lie on partition edges and 6 at the strip's
  VSS rail. The DRC deck ran on 372 of the die's windows (runs/reports/top_signoff.txt).
- 4 pins of the top are over their slew limit at SS, TT and FF, worst ``place14323/A`` at 368.6 ps against 320 ps
  at SS, at the strip's first buffers after far partition outputs.
- Flat timing meets both modes at SS and FF (functional hold +1.1 ps and shift hold +4.1 ps at FF,
  runs/reports/flat_timing_summary.txt).
- The top's registers skew by 76.2 ps at SS and 70.1 ps at FF, within 80, and the crossing skew is 157.5 ps at SS
  against 100 (87.8 ps at FF), from ``u_engine0``'s ``edge_valid`` register to ``g_link[0]``'s output clock gate
  (runs/reports/top_clocks.txt, runs/reports/top_clocks_flat.txt). The ``core_clk`` partition pins meet their
  245 ps budget (200.2 to 212.4 ps at SS). 23 of the strip's clock pins are over the 60 ps clock slew limit at TT,
  worst 123.4 ps at ``g_link[4].u_edge_link.out_data[68]``.
- The expansion rate on long lists is 0.618 against one expansion a cycle, the lowest over ten 346-vertex rounds of
  three shapes (0.618 to 0.677, runs/expansion-rate-3.rst), after three attempts (runs/expansion-rate-1.rst,
  runs/expansion-rate-2.rst). The bank read ports limit the lone-defect list, and squashed steps and the forwarding
  window's room the lists of defect pairs. On the workload the
  engine averages 0.387 expansions a cycle and 380 cycles a window against at most 800.
- Each engine's flag-clear toggle is reset only by a core reset at least 4 ``ring_clk`` cycles long (see Resets).
- The reset simulation (``make reset-sim``) covers power-on reset only, on the RTL as Yosys elaborates it.
- Mutant survivors of the top's sign-off run on the current RTL (1, 4, 16, 92 and 100, in runs/top-route-6.rst and
  again in runs/clean-signoff-1.rst, runs/clean-signoff-2.rst and runs/clean-signoff-3.rst) are not yet argued.
- The SRAM views are typical only and their GDS cells are empty.
