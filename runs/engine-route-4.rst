Engine on the faster growth RTL, with hold repair covering shift mode
======================================================================

This build carries the RTL of attempts 1 and 3 (runs/expansion-rate-2.rst), the functional SDC's 0 ps minimum on
every input (the previous engine failed shift-mode hold by 9.8 ps on 65 input paths, because the flow repaired hold
against 20 ps), the SRAM lead aimed from -15 to 60 ps (the banks' pins had landed 10.3 ps behind the register mean
against an aim of 0, with the worst setup path into a bank's read address), and the ECO stage's hold swaps. It ran
``make THREADS=8 gds-ufd_engine abstract-ufd_engine`` from synthesis, restarted at 14 threads for detailed routing,
on commits 766b454 to b70dc7f (later commits change no engine stage input).

Each stage was judged before the next one started:

- Synthesis: 34,630 cells (33,997 in runs/expansion-rate-1.rst before the attempts; ABC's mapping moves the count by
  a few hundred).
- Placement: +5.6 ps of setup with ideal clocks, as in runs/engine-route-3.rst, so the faster growth logic costs
  no placed slack.
- Clock tree: the banks took the new lower bound of -15 ps, the list memories 7.5 and -4.3 ps::

      clock lead g_bank\[5\].u_bank.u_macro round 1: setup in -13.8, out 337.9, hold in 7.2, lead -15.0 to -15.0 ps
      clock lead g_list\[0\].u_list.u_macro round 1: setup in 119.7, out 548.4, hold in -16.4, lead 7.5 to 7.5 ps

  Setup repair reached +4.7 ps, and hold repair then inserted 2,216 buffers (1,850 before), after which the stage's
  report read -70.7 ps at SS on the write mask of ``g_bank[5]``, from ``u_find.g_entry[0].handle_q[9]`` through a
  fanout of 64 mask pins. The later SRAM clock takes hold slack into the banks, so more hold buffers sit on their
  address and write paths, which are also the setup-critical ones.
- Global routing: 0 overflow; -88.5 ps setup and -5.8 ps hold before repair, +20.0 ps (against the 20 ps margin) and
  +10.0 ps after it, with 202 more hold buffers.
- Detailed routing: 0 violations after the ninth pass (19,265 after the first), 54 minutes at 14 threads, peak
  17.9 GB.
- ECO: extraction gave +1.11 ps of setup at SS and +2.69 ps of hold at FF with the scan enable free, and the same in
  each mode's own session, so the stage made no swap::

      func mode, 5_eco.spef
      SS     setup        1.11       0.00        0
      FF     hold         2.69       0.00        0
      shift mode, 5_eco.spef
      SS     hold        26.18       0.00        0
      FF     hold         2.69       0.00        0

  The shift-mode hold miss of the previous engine (-9.8 ps at FF on 65 input paths) is gone, and setup met without
  swaps, where the previous engine needed 26 from -6.67 ps.

Sign-off
--------

The first whole sign-off run failed only on its bookkeeping: the pending row for shift-mode hold had nothing left
under it, and runs/signoff.csv still held the old bench figures (415 cycles a window, 0.278 expansions a cycle). With
the row removed and the figures recorded, the second run (``signoff run signoff/ufd_engine.toml``, 12 minutes at the
tool's default parallelism) gave::

    SIGNOFF PASS ufd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole list is in runs/reports/engine_signoff.txt. The own checks on this build pass: ``make clocks-ufd_engine``
(runs/reports/engine_clocks.txt), ``make targets-ufd_engine`` and ``make scan-shift-ufd_engine``
(runs/reports/engine_scan_shift.txt). The scan check first failed chain 19, because the chain report names its last
flop ``ring_out_data[30]``, which the ECO stage renames ``ring_out_data_reg[30]``; the check now reads the report's
ends under the same rule (18cccc6).

.. list-table:: Against runs/engine-route-3.rst
   :header-rows: 1

   * - figure
     - engine-route-3
     - this build
   * - setup at SS, extracted, sign-off (ps)
     - +3.89 (after 26 swaps)
     - +1.11 (no swap)
   * - hold at FF, functional / shift (ps)
     - +4.2 / -9.8
     - +2.69 / +2.69
   * - skew at SS / FF, own report (ps)
     - 58.4 / 46.9
     - 61.8 / 48.7
   * - register insertion at SS (ps)
     - 297.6 (SRAM pins up to 308.3)
     - 291.0 (SRAM pins up to 319.9)
   * - SRAM lead on the register mean, SS / FF (ps)
     - -10.3 / -3.9
     - -33.0 / -18.4 (aim -15, report bounds -35 to 60)
   * - hold buffers, share of cell area
     - 2.77%
     - 3.34% (2,418 cells)
   * - SLVT share of cells
     - 3.4%
     - 3.5%
   * - utilization
     - 54.6%
     - 54.7%
   * - IR drop, VDD (sign-off)
     - 0.51%
     - 0.51%
   * - power on the workload (estimate)
     - 61.6 mW
     - 61.6 mW
   * - workload cycles a window, expansions a cycle
     - 415, 0.278
     - 380, 0.387

The SRAM taps landed 18 ps behind their aim at SS, close to the 20 ps that the clock report's lower bound allows
for, so the bound has little room left. Setup is met by 1.1 ps, which leaves no margin for flat timing, where a
block's paths read a few ps worse than alone.

Sign-off repeated on the current bench
--------------------------------------

The sign-off run above predates the bench's merge bursts (001a508, 62c88f9). It was repeated on the same layout
with the bench, pending rows and records of cacc6de (``signoff run signoff/ufd_engine.toml -j 8 --out
build/signoff/engine7``, 9 minutes beside a scratch placement run; runs/reports/engine_signoff.txt)::

    SIGNOFF PASS ufd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench (16 items), the gate-level simulation (24 items) and the mutant draw pass (93.3% of all, 80% of the
control mutants; survivors 0 and 27 of all and 91, 93, 102 and 109 of the control draw, at the sites read in
runs/mutants-2.rst, whose line numbers have moved with the later RTL changes), and so does every other check, with
the recorded figures.
