Engine rebuilt from a clean checkout on another machine
=======================================================

``make signoff THREADS=12`` on a clean clone of c40a21a, with an empty ``build/``, rebuilt the engine from
synthesis on a new machine (15 cores). No engine stage input has changed since runs/engine-route-4.rst. The top of
the same run is recorded in runs/top-route-9.rst, whose changes (79ef100) touch only the top's stages.

Stage times: synthesis 98 s, scan 9 s, floorplan 8 s, grid 23 s, global placement 164 s, placement 48 s, tree
306 s, global route 137 s, detailed route 2,434 s, ECO 168 s, final 67 s, GDS 7 s, views 80 s: 59 minutes in all,
against about 2.5 hours for runs/engine-route-5.rst.

Against runs/engine-route-5.rst
-------------------------------

Detailed routing took another course again: 19,208 violations after the first pass, then 3,939, 3,340, 141, 4, 1,
1 and 0. On the extracted routes setup and hold were met, so the ECO stage made no swap
(``build/ufd_engine/reports/5_eco.rpt``)::

    func mode with the scan enable free, 5_route.spef
    SS     setup        1.23       0.00        0
    FF     setup      386.71       0.00        0
    SS     hold         8.14       0.00        0
    FF     hold         3.22       0.00        0
    eco: 0 swaps, 0 undone, SLVT 5.07% of the cell area

Sign-off and own checks
-----------------------

``signoff run signoff/ufd_engine.toml -j 3 --out build/signoff/ufd_engine``, beside the top's tree stage and
detailed routing (runs/reports/engine_signoff.txt)::

    SIGNOFF PASS ufd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock reads as not applicable because the clone has no locked limits beside it to compare with. Figures: setup
+1.2 ps at SS, hold +3.2 ps at FF, wire length 260,771 um, IR 0.51%, power 61.6 mW (estimate: typical-only SRAM
views), mutants 93.3% and 80%, 380 cycles a window; record passed against runs/signoff.csv, which now holds this
run's slack, wire length and power.

The own checks on the same build pass: ``make targets-ufd_engine`` (runs/reports/engine_targets.txt: hold buffers
3.3%, SLVT 3.5%, utilization 54.7%, outline 1.193), ``make clocks-ufd_engine`` (runs/reports/engine_clocks.txt:
insertion 291.4 ps to the registers and 320.6 ps to the SRAM pins at SS, skew 62.4 ps at SS and 48.9 ps at FF, SRAM
lead -33.6 ps) and ``make scan-shift-ufd_engine`` (runs/reports/engine_scan_shift.txt: 20 chains of 4,905 flops).
The worst paths of the sign-off run are in runs/reports/engine_setup_func_ss.txt (func, SS, +1.2 ps, into a clock
gate of the find unit) and runs/reports/engine_hold_shift_ff.txt (shift, FF, +3.2 ps, into a list macro).
