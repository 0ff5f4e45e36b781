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
