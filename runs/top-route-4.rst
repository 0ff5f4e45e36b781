Top on the signed-off engine, routed to GDS
===========================================

This build of the top runs on the engine of runs/engine-route-4.rst (SIGNOFF PASS) with the clock structure of
runs/top-route-3.rst, and adds the ECO stage's hold swaps and the ring clock's own pin budget (30cd7cb), and the GDS
merge without duplicated kit cells (cb9db43). ``make THREADS=12 groute-warta_ufd`` ran from synthesis, and
``make THREADS=14 gds-warta_ufd abstract-warta_ufd`` from detailed routing on, with nothing else routing beside it.

Tree stage (387 s)::

    clock: partition latency core_clk 232.2 ps (SS) 154.7 ps (FF)
    clock: partition latency ring_clk 78.6 ps (SS) 54.2 ps (FF)
    clock pins core_clk step 2: 0 of 8 pins early, 235.2 to 240.8 ps (SS), 144.0 to 153.9 ps (FF)
    clock pins ring_clk step 11: 0 of 8 pins early, 367.1 to 378.2 ps (SS), 235.0 to 248.6 ps (FF)
    clock balance core_clk: worst group 21.6 ps off at SS, 26.0 ps at FF
    clock balance ring_clk: worst group 22.9 ps off at SS, 26.7 ps at FF

After the tree's repair, setup was +17.8 ps and hold +9.8 ps on the placement estimate, with 303 hold buffers.

Global routing and its repair took 2,177 s. Before repair, setup was -101.2 ps at SS (a port budget into
``u_collect.u_count_gate``, review case U5) and hold -50.5 ps at FF on 966 endpoints, worst into
``g_link[4].u_edge_link.out_data[36]``. Repair resized 86 cells for setup and then 41 for hold and inserted 11 hold
buffers (RSZ-0064, not every check within the 10 ps margin), which left +3.2 ps of setup and +1.7 ps of hold, with 0
overflow on every layer. The build therefore went on to detailed routing.

.. list-table:: Against runs/top-route-3.rst, same stages
   :header-rows: 1

   * - figure
     - top-route-3
     - this build
   * - core_clk partition pins at the tree stage, SS / FF (ps)
     - 238.3 to 248.3 / 146.0 to 158.4
     - 235.2 to 240.8 / 144.0 to 153.9
   * - worst group offset, core_clk, SS / FF (ps)
     - 30.4 / 26.3
     - 21.6 / 26.0
   * - hold at FF at global routing, before / after repair (ps)
     - -30.4 / -2.8
     - -50.5 / +1.7
   * - setup at SS at global routing, after repair (ps)
     - +4.4
     - +3.2
   * - cells at global routing
     - 22,900
     - 23,023
   * - SLVT share of cells
     - 6.8%
     - 7.0%

Detailed routing, ECO and GDS
-----------------------------

Detailed routing ran its ten passes in 5,700 s at 14 threads (peak 18.5 GB), far below the 44 GB of the previous
build's stubborn passes. The violations by pass were 15,712, 2,921, 2,123, 239, 164, 159, 153, 151, 140, 121 and 104.
The 104 left are shorts on M2 to M6 (6 end-of-line keep-outs on M4), and every one lies at x = 153, 305 or 455 um,
the east edges of the partitions ``u_engine0`` to ``u_engine2`` and ``u_engine4`` to ``u_engine6``, where the ring's
output pins sit on M4 (``ring_out_data[0]`` at 138.864 to 139.104 um in the partition). The partitions' macro grid
has its 1.08 um halo on the south and north pin edges only (flow/warta_ufd/pdn.tcl), so the top's straps still run
up to the east and west edges, where the ring pins are. The fix is the same halo on all four edges; it restarts the
top from its grid stage and was not run in this build.

The ECO stage extracted the routed database and found setup +17.7 ps at SS and hold -4.71 ps at FF on 7 endpoints
(scan enable free). Nine hold swaps to RVT (four input buffers and five OR4 gates) left -0.46 ps on one endpoint.
The shift mode's own session then read -3.35 ps at FF from ``edge_ready`` into ``u_edge_port.skid_valid``: in that
mode every clock gate is open, the register mean that the input budgets count from moves, and the ECO's hold pass
sees only the functional budgets::

    func mode, 5_eco.spef
    SS     setup       17.72       0.00        0
    FF     hold        -0.46      -0.46        1
    shift mode, 5_eco.spef
    SS     hold        16.27       0.00        0
    FF     hold        -3.35      -3.35        1

The final stage and the GDS followed (195 s and 17 s).

Sign-off run and own checks
---------------------------

``signoff run signoff/warta_ufd.toml`` on this build (28 minutes, runs/reports/top_signoff.txt)::

    SIGNOFF FAIL warta_ufd (not signed off): 19 passed; failed: grid, drc, electrical, levels, record;
      open: gatesim, routing, ir, lvs, slack, clocks

Grid, DRC and levels failed only on pending rows with nothing left under them (the top's clock cells' supply pins,
the strap-end DRC markers of the previous build and the engine's own sign-off), and record on the figures of the
previous build; the rows are removed and the figures recorded. What remains:

.. list-table::
   :header-rows: 1

   * - check
     - previous build (runs/top-route-2.rst)
     - this build
   * - setup at SS / hold at FF, extracted (ps)
     - +18.1 / -72.3 (68 endpoints)
     - +17.7 / -0.46 (1 endpoint)
   * - slew over 320 ps at SS
     - 591 pins, worst 565 ps
     - 102 pins, worst 427.6 ps
   * - capacitance
     - 95.8 fF on one pin against 92.2
     - met
   * - clock slew at TT (at most 60 ps)
     - 70.2 ps, 18 pins
     - 102.3 ps, 25 link-stage clock pins
   * - routing and LVS
     - 98 markers, one short at the south strap ends
     - 104 markers and 11 shorts at the east edges (ring pins)
   * - DRC, judged rules
     - 68 markers
     - met
   * - IR drop VDD / VSS (limit 2%)
     - not measured
     - 8.71% / 10.28% at ``u_engine5``
   * - gate-level simulation
     - stopped at 1 ns
     - 23 of 24 items; ``scan_reset`` fails on every seed

Own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (runs/reports/flat_timing_*.txt)
     - func SS setup -49.9 ps (70 top-to-engine paths; inside an engine +1.1 ps), func FF hold -10.9 ps (37 port
       paths from ``edge_ready``), shift SS met, shift FF hold -2.8 ps (one port path); the previous build missed
       by -62.7 ps and -66.7 ps
   * - ``make clocks-flat`` (runs/reports/top_clocks_flat.txt)
     - flat insertion 548.6 ps at SS to the partitions (was 699.8), 537.4 ps to the top's flops, 466.5 ps on
       ring_clk; crossing skew 130.8 ps at SS (was 259.7) and 96.1 ps at FF
   * - ``make clocks-warta_ufd`` (runs/reports/top_clocks.txt)
     - core_clk partition pins 210.2 to 250.7 ps at SS, over the 245 ps pin budget by 5.7 ps; the top's register
       skew 90.9 ps at SS and 85.8 ps at FF against 80; ring_clk pins 351.4 to 379.2 ps within 445
   * - ``make scan-shift-warta_ufd``, ``make reset-sim``, ``make targets-warta_ufd``, ``make views-check``
     - pass (180 chains; runs/reports/top_scan_shift.txt, runs/reports/top_targets.txt)
   * - ``make ir-sum``
     - 9.22% (VDD) and 10.62% (VSS) against 3%

The top-to-engine setup miss in flat timing comes from the top's drivers of the partitions' inputs: the worst path
leaves ``g_link[7].u_syn_link.out_data[123]`` through ``place7150`` (BUFx2, 116 ps) into the partition, whose first
cell there (the hold buffer ``hold5949``) then takes 129 ps on the slow edge. The engine's budget assumes a BUFx4
driver, and the partition's view has scalar arcs that ignore the input slew, so the top's own timing and sign-off
run read this path as met. The clock pins spread further after detailed routing than on the global routes the
balance used (review case U1), which sets the pin budget miss and the top's register skew.

The IR drop is not yet explained: ``make power-sources`` gives the committed bump file again from this build's
final DEF, and the top's grid joins ``u_engine5``'s M6 straps with 528 M6-M7 via arrays, so the supply points and
the joint to the partition are in place; the top's M7 to M9 straps over the partitions are the next thing to measure.

Not run on this build: the correlation table of the views against flat timing went into the hand-off notes only
as far as ``make correlation`` had produced it when this record was written, and no fix of the items above was
tried; each needs a new top build from its grid or tree stage.
