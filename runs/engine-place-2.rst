Engine placement, second run
============================

The second run took the RTL as it stood after the forwarding-window rework (40,876 cells at FWD_DEPTH = 16) and
changed the flow in four ways after the first run (runs/engine-place-1.rst):

- ABC maps against 700 ps instead of the full period.
- Repair may use SLVT. The place stage fails if SLVT cells pass 35% of the block.
- The placement stages lift the case analysis on ``scan_en`` so that repair buffers its 5,327 loads.
- Timing is repaired a second time after legalization, because legalization had moved the repair buffers on the
  wide write-mask nets by tens of microns (a -170 ps path after legalization that repair had closed before it).

An earlier attempt at this run stopped in the place stage with ``invalid command name "it}]]"``: the stage script
was edited while openroad was still reading it, and openroad reads its script as it goes. Scripts of a running stage
are now left alone.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - cells after synthesis
     - 43,436
     - 40,876
   * - core (um)
     - 145.2 x 121.0
     - 143.0 x 118.8
   * - WNS after global placement (ps)
     - -413.8
     - -805.7 (scan_en unbuffered, free)
   * - WNS after placement, flow session (ps)
     - -170.6
     - -6.2
   * - TNS after placement, flow session (ps)
     - -276,987
     - -52.8
   * - WNS / TNS after placement, functional mode (ps)
     -
     - -6.2 / -47.9
   * - WNS after placement, shift mode (ps)
     -
     - +747.9
   * - utilization
     - 0.543
     - 0.524
   * - SLVT cells
     - 0
     - 128 (0.3%)
   * - longest chain
     - 266
     - 271

Setup repair before legalization ended at -0.024 ps and after it at +0.044 ps; the final report, after the second
legalization, reads -6.2 ps. The worst functional path now runs from the forwarding-window valid bits into a bank's
write mask, and most of its time is wire on the mask net that spans the bank row::

    u_find.entry_valid[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)      61.1
    ...
    place4949/Y (BUFx24_ASAP7_75t_SL)                             749.7
    wire7882/Y (BUFx24_ASAP7_75t_R)                               797.3
    load_slew7881/Y (BUFx24_ASAP7_75t_SL)                         972.8
    g_bank[4].u_bank.u_macro/wmask_in[41] (fakeregfile_128x64)   1037.2
    data required time                                           1031.0
    slack (VIOLATED)                                               -6.2

This is within the 55 ps allowed at placement (5% of the period). The write mask is common to all eight banks, so
a register copy per bank pair would take the wire off this path if it tightens after the clock tree.

Not checked: hold (no clock tree yet), routing congestion, and timing at FF.
