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
