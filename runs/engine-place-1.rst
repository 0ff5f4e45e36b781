Engine placement, first run
===========================

The engine at FWD_DEPTH = 16 went through scan swap, floorplan, grid, timing-driven global placement, chain
stitching, design repair, setup repair and detailed placement at SS, with LVT and RVT only, ideal clocks, 5% derates
and 30 ps of setup uncertainty. ABC mapped against the full period (1,111 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair and legalization
   * - WNS (ps)
     - -413.8
     - -170.6
   * - TNS (ns)
     - -806.7
     - -277.0
   * - failing endpoints
     - 2,906
     - 2,469
   * - cell area (um2)
     - 6,452
     - 6,537
   * - utilization
     - 0.539
     - 0.543

The worst paths run about 25 cells deep, from the union queue and the forwarding-window valid bits into the
window's capture registers (``u_find.g_port[4].capture_data_q``), through chains of OR4, AND4 and OR5 cells::

    u_union.queue_issue[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)   0.0
    ...
    _48809_/Y (OR5x1_ASAP7_75t_L)                                   1076.2
    place8467/Y (BUFx6f_ASAP7_75t_L)                                1114.4
    u_find.g_port[4].capture_data_q[10]$_DFF_P_/D                   1222.0
    data required time                                              1051.4
    slack (VIOLATED)                                                -170.6

repair_timing ended with RSZ-0062 (unable to repair all setup violations) after resizing 3,510 cells.

The design-rule report showed a second fault that timing did not: ``scan_en`` reached all 5,237 SE pins unbuffered
(slew 26.7 ns at the port, 43 ns at the far flops). The functional SDC holds ``scan_en`` at 0, so neither
buffer_ports nor repair_design touches a constant net. The placement stages now lift that case analysis after reading
the SDC, so that repair buffers the enable and sees the shift paths; sign-off still reads each mode with its own.

For the next run we let repair use SLVT (at most 35% of cells, checked by the place stage) and give ABC a 700 ps
target, because ABC sees no wires, flop delays or setup and maps against the whole period otherwise.

Not checked in this run: hold (no clock tree yet) and the shift mode's timing.
