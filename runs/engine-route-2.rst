Engine routed with the streamer fix, and its ECO
================================================

The engine was rebuilt from synthesis after the streamer fix (commit 9266368) with the flow of commit 1b60645.
Placement took 77 s against 656 s before, because the scan enable's setup, timed at the functional period by the
flow alone, no longer drove setup repair. Global routing had no overflow, and repair on the global routes ended at
+0.17 ps setup and +10.0 ps hold. Detailed routing ended with no violation after an hour on a loaded machine.

ECO attempts
------------

Extracted parasitics showed -18.96 ps of setup at SS (41 endpoints, TNS -339 ps), four D pins behind one tie cell
with a slew of 7 ns, and the shift-mode hold miss at ``scan_in[19]``. Four versions of the ECO stage were tried:

.. list-table::
   :header-rows: 1

   * - ECO
     - result
   * - tie cells per load, repair with buffers, incremental global route, wires of moved nets destroyed
     - ``Error: checkConnectivity break``, hundreds of nets with ``pin not visited``: the router had no global
       routes for the nets that legalization moved
   * - the same with old cells locked and the global routes made again first
     - detailed routing reported 903,460 markers at 70% of its first pass; stopped
   * - same-footprint swaps only, no routing
     - ``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` on the first swap; with the global routes made again it
       ran (setup +0.71 ps, 13 cells, 12 of them to SLVT), but sign-off then found 52 open nets and thousands of
       M2 to M5 area and corner-spacing markers
   * - same-footprint swaps, extraction in a session of its own, the swapped cells' nets routed again
     - ``[ERROR DRT-1231] Pin u_union.u1_read_x$_DFF_P_/D does not have access point`` after 40 minutes, on a net
       that no swap touched

The third version lost the router's patches: the stage extracted parasitics in the same session and wrote the
database afterwards, and extraction drops the patches from the database in memory. Extraction now runs in a
session of its own (``flow/stages/extract.tcl``) that writes only the SPEF. The global router also drops the wires
of every net on a swapped cell, so those nets had to be routed again, and that is where the fourth version stopped.
The committed ECO stage now extracts, reports and passes the routed database through; the repair is open.

Sign-off
--------

The whole run (``signoff run signoff/ufd_engine.toml --record``) on the final database gave 22 checks passed and
five failed (runs/reports/engine_signoff.txt)::

    FAIL  slack        setup/func/SS: -0.018963 ns, 41 of 10909 endpoints miss
    FAIL  electrical   slew/func/SS: 6 pins over; worst u_find.offered[35]$_SDFF_PN0_/D 7.237 ns
    FAIL  clocks       slew/func/TT: 66.322 ps (at most 60), 13 of 4932 pins over
    FAIL  ir           drop/VDD: 1.1981 % (at most 1); drop/VSS: 1.0507 %
    FAIL  rtl          1267 of 5169 registers' next states differ from the RTL

Placement, grid, macros, routing, DRC, LVS, parasitics, equivalence, crossings, structure, gate-level simulation,
power (61.6 mW, an estimate with typical SRAM views), bench, coverage and mutants passed. Each miss stands in
signoff/pending with its cause.

Hold at the engine's ``scan_in[19]`` in shift mode (minimum input delay 0 there, 20 ps in the functional SDC) and
the tie cell's slew need new cells and new wires, which this stage does not add. Both stay open.
