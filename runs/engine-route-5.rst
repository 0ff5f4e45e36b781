Engine rebuilt from a clean checkout, with a setup miss repaired by the ECO stage
=================================================================================

``make signoff THREADS=12`` on a clean clone of 4df2ae3, with an empty ``build/``, rebuilt the engine from
synthesis on a new machine (15 cores at 2.0 GHz). No engine stage input has changed since runs/engine-route-4.rst,
so this run tests that the engine rebuilds from the committed files alone. The top of the same run is recorded in
runs/top-route-8.rst.

Stage times: synthesis 232 s, scan 18 s, floorplan 19 s, grid 45 s, global placement 419 s, placement 119 s, tree
599 s, global route 260 s, detailed route 6,863 s, ECO 310 s, final 91 s, GDS 6 s, views 103 s. Detailed routing
took twice the 54 minutes of runs/engine-route-4.rst (there at 14 threads on another machine).

Against runs/engine-route-4.rst
-------------------------------

Every figure up to global routing came out the same: 34,630 cells after synthesis, +4.72 ps after placement,
-70.7 ps after the tree (2,216 hold buffers), and on the global routes -88.45 ps and -5.78 ps before repair and
+20.04 ps and +10.01 ps after it. Detailed routing, at 12 threads instead of 14, took a different course:
19,269 violations after the first pass, then 3,985, 3,167, 94, 4, 4 and 0 (peak 16.5 GB).

The wires differ a little (260,790 um against 260,782), and on them extraction read one setup miss. The ECO stage
repaired it with two same-footprint swaps, each kept after its own re-timing (``build/ufd_engine/reports/5_eco.rpt``)::

    before, func mode with the scan enable free, 5_route.spef
    SS     setup       -1.26      -1.26        1
    FF     hold         2.70       0.00        0
    after 2 swaps (2 for setup, 0 for hold), 0 undone
    SS     setup       10.02       0.00        0
    FF     hold         2.70       0.00        0

The swaps keep each cell's footprint, so no wire moved, and the sign-off run below passed routing, DRC and LVS on
the result, as with the 18.96 ps miss of runs/engine-eco-1.rst.

Sign-off and own checks
-----------------------

``signoff run signoff/ufd_engine.toml -j 4 --out build/signoff/engine_r8``, 23 minutes beside the top's placement
(runs/reports/engine_signoff.txt)::

    SIGNOFF PASS ufd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock reads as not applicable because the clone has no locked limits beside it to compare with; runs from the
project's own checkout compare them. Figures: setup +10.0 ps at SS, hold +2.7 ps at FF, IR 0.51%, power 61.6 mW
(estimate: typical-only SRAM views), mutants 93.3% and 80%, and the bench's 380 cycles a window. runs/signoff.csv
now holds this run's slack, wire length and power.

The own checks on the same build pass: ``make targets-ufd_engine`` (runs/reports/engine_targets.txt: hold buffers
3.3%, SLVT 3.5%, utilization 54.7%, outline 1.193), ``make clocks-ufd_engine`` (runs/reports/engine_clocks.txt:
insertion 291.0 ps to the registers and 320.0 ps to the SRAM pins at SS, skew 61.7 ps at SS and 48.7 ps at FF, SRAM
lead -33.3 ps) and ``make scan-shift-ufd_engine`` (runs/reports/engine_scan_shift.txt: 20 chains of 4,905 flops).
