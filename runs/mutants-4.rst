Top mutant survivor 98 caught
=============================

runs/mutants-3.rst left survivor 98 (``ufd_union.sv:250``, ``hold`` never asserted) observable but unreached: the
bench held a ready union with U1 empty in no run. Commit 001a508 added sixteen merge-burst windows
(tests/cases/merge_burst.hex, from tests/gen_cases.py) to the dense run, picked from 900 seeded random windows with a
probe in a copy of the RTL. They hold a union with U1 empty 16 times (2 per engine), against none before, and every
hold still lasts one cycle.

With the mutant applied to every engine by hand, the dense run failed (a map mismatch, then the watchdog). The
sign-off run of runs/top-route-5.rst still scored 98 as a survivor, because its draw puts the mutant in
``u_engine1`` alone, and only three of the sixteen windows expose it on their own (seeds 196 and 403 at R = 4, 193 at
R = 6), none of which the dispatcher had sent to engine 1. Commit 62c88f9 steers those three to each of the eight
engines after the bursts.

``signoff run signoff/warta_ufd.toml --only lock,design,mutants`` on the bench of 62c88f9 (545 s)::

    98,control,caught,test=dense,"rtl/ufd_union.sv:250: '!commit' stuck at 0, in the logic of u_engine1.u_union.hold"
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - runs/top-route-5.rst sign-off run (bench of 001a508)
     - this run (bench of 62c88f9)
   * - all
     - 27 of 30
     - 27 of 30
   * - control
     - 17 of 20
     - 18 of 20

The survivors left are 1, 4, 16, 92 and 100, each argued in runs/mutants-3.rst on the same RTL. The twelve bench
runs pass at both levels with the change (dense takes 3.9 s). The engine's mutant run was not repeated here; CI
runs it with ``make bench``.
