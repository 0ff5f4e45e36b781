Engine routed, first pass
=========================

The engine of commit 77fdaec's RTL less the streamer fix (the netlist of runs/engine-cts-1.rst) was taken through
global routing, detailed routing and fill, and a whole sign-off run was made on it from a scratch configuration.
It decided the last RTL change, the ECO stage and several flow fixes. Its database is not the committed build.

Routing
-------

Global routing had no overflow (23.6% of the resource used, M2 at 37.6% the busiest), and repair on the global
routes took setup from -41.1 ps to +1.4 ps and hold to +10.0 ps with 183 buffers. Detailed routing ended with no
violation after six passes (17,698 markers after the first, 3,026 after the second) in 45 minutes on a loaded
machine. The first attempt stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Fill stopped on the first try too (``[ERROR DPL-0050] No fillers found for LVTN``): a filler must match the
implant of its neighbours, so the fill stage now offers every kind in all three flavours.

Sign-off trial
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - what followed
   * - slack
     - setup -14.5 ps at SS, hold -8.0 ps in shift at FF
     - a clock-gate enable after extraction; ``scan_in[19]`` has a minimum delay of 0 in shift and 20 ps in func
     - the ECO stage; the shift hold is still open
   * - electrical
     - slew 6.69 ns on four D pins
     - one TIELOx1 drives four constant inputs far apart
     - open (needs a tie cell per load and new wires)
   * - clocks
     - clock slew 77.6 ps at TT on 15 pins (at most 60)
     - one gated branch in ``u_find.g_read[0]``
     - open in this pass, judged again on the next
   * - ir
     - 1.20% on VDD (at most 1%), at ``clkbuf_macro_7``
     - the M5 and M6 straps at 5.4 um under the north bank row
     - open, needs a denser grid and a new placement
   * - equiv, rtl
     - fail
     - the trial compared this netlist with the newer RTL and synthesis
     - not a finding
   * - drc, lvs, routing, antenna, grid, gatesim, coverage, bench, crossings
     - pass
     -
     -

Our extraction and sign-off's agreed on setup within 0.1 ps (-14.47 ps both). The reset simulation of the same
RTL showed ``edge_last`` unknown after reset, which led to the streamer fix in commit 9266368.
