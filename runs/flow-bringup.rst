Flow bring-up on a stand-in netlist
===================================

Before the RTL was complete the flow was run end to end on a generated stand-in engine with the real ports,
wrappers and macros (3,375 flops, 25,323 cells). Three runs failed in ways that changed the flow.

Unmatched bus bits in the SDC
-----------------------------

The floorplan stage stopped on the first read of the engine's SDC::

    Error: floorplan.tcl, 5 read_constraints constraints/ufd_engine.func.sdc:
    Error: ufd_engine.func.sdc, 45 SDC: port 'scan_in\[([0-9]|1[0-8])\]' not found.

OpenSTA matches ``get_ports -regexp`` against bus names, not bit names, so the pattern for chains 0 to 18 matched
nothing. Without the flow's strict reader this is only a warning, and the chains would have had no input delay. The
SDCs now build bit lists in a loop. The strict reader (``read_constraints`` in flow/lib/flow.tcl) turns every
"not found" or "no valid objects" warning during read_sdc into an error.

Parameters on black-box instances
---------------------------------

The top's first netlist did not read::

    [ERROR STA-0171] build/warta_ufd/1_synth.v line 87731, syntax error

read_slang gave each black-boxed ``ufd_engine`` instance the module's local parameters and generate variables
(``REQUESTERS``, ``i``, ``j``), and the netlist reader accepts no parameter overrides. The synthesis script now unsets
every parameter on black-box instances before writing the netlist (``setparam -unset``, one name at a time: with a
list, yosys takes the later names as selections and leaves them).

Layout pictures
---------------

``save_image`` in an offscreen GUI session wrote nothing, for PNG, JPEG, WebP and BMP alike::

    [WARNING GUI-0078] Failed to write image: doc/images/ufd_engine_placed.png

The pictures are drawn by KLayout's layout view instead (scripts/layout_image.py), from the DEF that the place stage
writes and the platform's layer map and layer properties.

Results on the stand-in
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 125.3 x 104.2 um
   * - utilization after placement
     - 0.529
   * - WNS after placement (ps)
     - -8.3
   * - chains
     - 19 of 172 or 173 flops on core_clk, 1 of 99 on ring_clk
   * - floorplan check
     - 15 of 15 passed, and 3 failed on the altered settings
