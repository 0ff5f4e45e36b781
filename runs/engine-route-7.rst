Engine rebuilt with the ring mends, skew over every clock sink
==============================================================

The engine was rebuilt from synthesis after three RTL changes in ``ufd_ring_slice`` (e6e4bb1): the synchronizers that
copy core state into the ring domain take no ring reset, the flag-clear toggle holds during a ring reset, and a
counter reads zero while the ring side sees a core reset. The same build carries two flow changes, so that one
rebuild serves all of them:

- The engine's skew is now counted over every ``core_clk`` sink, flops and SRAM clock pins (3e896c0). The engine of
  runs/clean-signoff-2.rst gave 62.4 ps over its registers but 91.5 ps over every sink at SS (registers 229.2 to
  291.5 ps, SRAM pins 247.6 to 320.7 ps). Three causes were read at the tree stage. Legalising the SRAM taps after
  they were hung moved them up to 34 um from where their delay had been set. A tap could swing between two tree nets
  from one round to the next and end on the worse one (``g_list[1]`` 35.7 ps late). The lead's upper end of 60 ps
  also let an SRAM pin fall more than 80 ps before the latest register. The taps are now legalised before they are
  hung, each ends on the net of its smallest error, and the lead stays within -15 to 35 ps.
- The ECO stage gives the driver of every net over 95% of the slew limit the next faster flavour (a675000). The
  first sign-off run of this build failed its slew check at SS on 21 pins, every load of
  ``u_crossbar.req_bank_q[4]/QN`` (an SDFHx1 in LVT, 20 loads, worst 335.5 ps against 320).

How it ran
----------

In /work/main with ``build/`` on a cache folder, at ``THREADS=14`` from global routing on (8 before). Synthesis
to the tree stage ran on e6e4bb1 with the clock changes in the working tree, as committed in 3e896c0. The ECO stage
ran first on 3e896c0, and again with the slew swaps on a675000, followed by the final stage, GDS and views. The
sign-off run (``make signoff-level-ufd_engine SIGNOFF_ARGS=--record``, which wrote the engine's rows of
runs/signoff.csv) and the own checks read the second result.

Stage times (s): synthesis 132, scan 10, floorplan 14, grid 31, global placement 250, placement 59, tree 416, global
route 166, detailed route 3,598 (8 passes, 18,766 / 3,974 / 3,223 / 165 / 8 / 1 / 1 / 0 violations), ECO 233,
final 88, views 102.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/clean-signoff-2.rst
     - this build
   * - cells after synthesis
     - 34,630
     - 33,725
   * - SRAM taps at the tree stage after repair, SS (ps)
     - not recorded
     - 259.8 to 300.9 (registers 235.7 to 286.3)
   * - setup at SS after routing / after the ECO stage (ps)
     - no ECO swap; +3.5 at sign-off
     - -15.66 / +3.37 (17 setup swaps, 3 slew swaps)
   * - hold at FF after the ECO stage (ps)
     - +3.2
     - +5.21
   * - core_clk insertion at SS, registers / SRAM pins (ps)
     - 229.2 to 291.5 / 247.6 to 320.7
     - 225.2 to 279.4 / 252.7 to 295.6
   * - skew over every core_clk sink, SS / FF (ps)
     - 91.5 / not measured
     - 70.4 / 46.1
   * - SRAM lead at SS / FF (ps)
     - -33.4 / -18.8
     - -15.2 / -10.1
   * - die (um2), outline
     - 16,225.1
     - 16,099.8, 138.672 x 116.100 um
   * - wire length (um)
     - 260,759
     - 258,162

Synthesis gave 905 cells fewer than the release build, and the floorplan, sized from the synthesized area, came out
0.8% smaller.

Sign-off run: ``SIGNOFF PASS ufd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Setup +3.37 ps at SS and hold +5.21 ps at FF in both modes, power 61.6 mW (estimate: typical-only SRAM
views).

The reset bit's crossing (``core_rst_n_q`` to ``u_ring_slice.u_status_sync.meta[3]``) has 726 ps of setup slack at SS
in shift mode against its 1.0 ns bound, so it arrives in about 240 ps.

Own checks on this build, all passing::

    PASS skew_core_clk              70.4     80       over 4718 registers and 18 SRAM clock pins
    PASS skew_core_clk              46.1     80       over 4718 registers and 18 SRAM clock pins
    PASS hold_buffers     0.0265     <0.08        1899 cells, 138.4 of 5225.6 um2: 1899 BUFx2_ASAP7_75t_R
    PASS slvt_share       0.0359     <=0.35       1341 of 37371 cells (LVT 10443, RVT 25587)
    PASS utilization      0.5477     0.53+-0.02   cells 5225.6, taps 50.2, macros 2949.4 over a core of 15017.9 um2
    scan-shift ufd_engine: 20 chains passed, 0 failed
    reset-sim: 2 passed, 0 failed

The first ECO result (before a675000) passed every check but the slew check. A sign-off run of the second on a
copy of the build passed its electrical, slack and clock checks before the flow change was committed.

Not done
--------

The top was not rebuilt on this engine in this run. Its stages up to global routing ran on a675000 at ``THREADS=14``: placement 336 s, tree 547 s, global route 1,885 s. On the global routes setup stood at
-99.41 ps before repair and +0.60 ps after (+12.40 in runs/clean-signoff-2.rst), and hold at +10.00 ps after 290
delay cells in two rounds (235 there). Its detailed routing was started at ``THREADS=14`` and stopped in its second pass, for lack of time. The first
pass ended at 27,318 violations after 50 minutes (26,629 in runs/clean-signoff-2.rst). Until the top is rebuilt and signed off on this engine, the
top's figures and runs/reports/ remain those of runs/clean-signoff-2.rst, whose RTL predates the ring mends.
