# Warta-UFD

Warta-UFD is the union-find cluster growth and merge subsystem of a surface-code decoder chip, built in ASAP7 for
900 MHz (`core_clk`, 1.111 ns at SS, 0.63 V, 100 C). Eight identical engines (`ufd_engine`, hardened partitions)
each decode one window of a distance-11 surface code (up to 17 rounds, 720 vertices at 12 rounds): they load the
defects, grow the boundaries of odd clusters by half edges, merge clusters by weighted union with path
compression, and stream the grown-edge map to the peeling block. The top (`warta_ufd`) dispatches windows to free
engines, returns the maps in window order and masters a register ring on its own clock (`ring_clk`, 10 ns). Each
engine holds eight 128x64 record banks and two 256x32 list macros, 80 SRAMs in all.

![Placed engine](doc/images/ufd_engine_placed.png)

The placed engine of run engine-route-2: record banks in mirrored pairs along the north edge, list macros on the
east side, links on the south edge.

**The design is not signed off.** Both levels are built to GDS by `make` and have had a whole sign-off run; the
misses stand in signoff/pending with their figures.

## Targets and results

The engine's figures come from its build of commit 37748c2 (stages up to detailed routing built with commit
1b60645, whose steps for them are the same) and its whole sign-off run in runs/signoff.csv. The top's figures come
from its build of commit ce52ab8 on that engine (stages up to global routing built with b012456 and detailed
routing with 786fda3, whose steps for them are the same) and its whole sign-off run, runs/top-route-2.rst. The SRAM
views are typical-only, so every timing, power and IR figure that touches an SRAM is an estimate.

| target (specification) | limit | measured | source |
|---|---|---|---|
| engine setup at SS, extracted, sign-off | 0 or better | -18.96 ps, 41 of 10,909 endpoints | runs/signoff.csv, runs/engine-route-2.rst |
| engine hold at SS and FF, extracted, sign-off | 0 or better | met in func; -9.1 ps in shift at FF (`scan_in[19]`) | runs/reports/engine_signoff.txt |
| top setup and hold, extracted, sign-off (partitions as their views) | 0 or better | setup met; hold -72.3 ps at FF, 68 of 11,643 endpoints | runs/reports/top_signoff.txt |
| flat setup and hold, extracted, both levels | met at SS and FF | func: setup -62.7 ps at SS, hold -66.7 ps at FF; shift: met at SS and FF (hold +8.0 ps at FF) | runs/reports/top_flat_timing.txt |
| mean cycles per window, 2% workload | at most 800 | 415 | bench run workload |
| expansions per growth cycle | 1 | 0.278 | bench run workload |
| cells per partition (estimate) | about 24,000 | 34,678 (sign-off's synthesized netlist) | runs/signoff.csv |
| cells at the top (estimate) | about 15,000 | 21,813 after routing (synthesis 14,388) | runs/reports/top_targets.txt |
| SRAMs | 80 | 80 (10 per engine) | |
| partition utilization | 53% | 54.6% | runs/reports/engine_targets.txt |
| partition and top outline | about 1:1.2, about 2:1 | 1:1.193, 2.172:1 | runs/reports/engine_targets.txt, runs/reports/top_targets.txt |
| channels between partitions | at most 12 um | 11.952 to 12.000 um | runs/reports/top_targets.txt |
| SLVT share | at most 35% | 3.2% engine, 7.7% top | runs/reports/engine_targets.txt, runs/reports/top_targets.txt |
| scan chains | at most 300 flops | longest 250 (engine), 256 (top); all 20 engine and 180 top chains shift on the final netlists | runs/reports/engine_scan_shift.txt, runs/reports/top_scan_shift.txt |
| insertion delay in a partition, SS | 350 ps | 292.5 ps | runs/reports/engine_clocks.txt |
| insertion delay flat from the clock pin, SS | 595 ps | 699.8 ps to the engines' flops and SRAM pins (engine means 486.5 to 670.3 ps), 575.9 ps to the top's flops | runs/reports/top_clocks.txt |
| skew in a partition, SS / FF | 80 ps | 79.6 / 59.8 ps | runs/reports/engine_clocks.txt |
| skew across boundaries | 100 ps | 259.7 ps worst on core_clk (from `u_engine6` into its link stage), 77.5 ps on ring_clk | runs/reports/top_clocks.txt |
| hold buffers | under 8% of cell area | 2.6% engine, 3.4% top | runs/reports/engine_targets.txt, runs/reports/top_targets.txt |
| static IR drop, partition / top | 1% / 2% | 1.20% engine (estimate, typical SRAM power); top not measured (unconnected clock cells) | runs/reports/engine_signoff.txt, runs/reports/top_signoff.txt |
| engine power on the workload | | 61.6 mW (estimate) | runs/signoff.csv |
| coverage, lines / branches | 90% | 100% / 99.8% at both levels | `make bench` |
| mutants caught, all / control | 85% / 70% | 90% / 90% (top), 93% / 80% (engine); survivors argued in runs/mutants-2.rst | `make bench` |

## State

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table with findings R1 to R11, S1 to S5 and, for the
  top's second clock structure, T1 to T8.
- Reference model, generated cases, the bank-map proof, and both Murphi models (`make model`).
- RTL of both levels at full size, lint-clean. **RTL freeze is declared at commit 9266368**, the streamer fix that
  the reset simulation called for; a later RTL change needs a reason from a report, a review or a failing test.
  The twelve bench runs pass on both levels, with coverage (100% of lines and 99.8% of branches at both levels)
  and mutants, in CI. The surviving mutants are argued in runs/mutants-2.rst.
- Own checks: scan shift simulation, four-state reset simulation in Icarus (CI), target report, clock report and
  flat timing scripts, each seen to fail on a bad input, all run on the routed build of both levels.
- The flow from RTL to GDS (`make gds-LEVEL`), run to GDS on both levels, with the partition views (LEF and
  Liberty at SS, FF and TT, one corner a session) and the hand-off views (`make views`). The top's GDS holds the
  engine's.
- A whole sign-off run of each level, recorded in runs/signoff.csv.
- CI (`.ci/run`).

Open (signoff/pending lists every miss with its figure):

- The engine's whole sign-off run fails on setup (-19 ps at SS), one shift-mode hold path, a tie cell's slew, the
  clock slew under one gate (66 ps against 60), IR drop (1.20% against 1%) and the RTL comparison (registers that
  synthesis does not keep by name). Its placement, grid, routing, DRC, LVS, equivalence, crossings, gate-level
  simulation, power, coverage and mutants pass.
- The top's clock wires to the north row's leaf buffers were routed around the south row instead of across it on
  M7, so the north partitions' clock pins arrive 60 to 140 ps later than the balance assumed. This gives the top's
  hold misses into the north partitions (-72 ps at FF), the flat setup and hold misses and most of the slew misses.
- The top's own clock cells were left off the supply nets, so its grid check fails and its IR drop was not
  measured; the flow now joins them before marking them, for the next build.
- The top's detailed routing leaves 98 markers where its M5 straps end against the south row's pin edge.
- The top's gate-level simulation stops at 1 ns in every run on the find unit's window assertion: at the top the
  engine's reset comes from top flops, which start at random values, and the assertion assumes that a reset has
  been seen. The fix is in the assertion, an RTL change that this failing run gives the reason for.
- The top's balance works on placement estimates and on the mean of SS and FF, which leaves every group late at
  SS and early at FF by up to about 34 ps (review case T4); cases T1, T2 and T5 to T7 are open as well.
- No repair on a routed database works yet, so the engine's last 19 ps of setup stay open (runs/engine-route-2.rst).
- The engine's SRAM clock pins stand 15 ps ahead of the register mean, short of the 20 to 40 ps aimed for.
- The engine is 34,678 cells against the estimate of 24,000, at the smallest forwarding depth, and the expansion
  rate is 0.278 a cycle against one.
- The locked limits plan 48,000 and 30,000 cells, twice the specification's estimates; the README holds the design
  to the estimates.
- The engine's build in build/ predates commits that change its flow scripts: the clock stage split into two
  sessions, and the scan order by gate, the router's pass count and the ECO stage's net names, which do nothing
  for the engine. `make` therefore rebuilds the engine from its scan stage before the next top build.
- The reset simulation runs on the RTL as Yosys elaborates it, because Icarus 13 cannot parse the RTL's unpacked
  array parameters, enum casts and some packed-array selects; it covers power-on reset only.

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: decoding graph, record, bank map, phases, pipelines, top, clocking |
| doc/interface.rst | ports, link formats, register ring and registers, resets, requests that meet |
| doc/clock_plan.rst | clock structure of both levels, latency per partition and macro type, skew |
| doc/floorplan_notes.rst | derived sizes, macro and pin placement, power grid, port budgets, bump array |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/models.rst | reference model, case files and the Murphi models |
| runs/ | table of runs and a record of each run that decided something; runs/signoff.csv |

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, version 1.6), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3.11,
and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: bank-map proof, model and case checks, bench with coverage and mutants on both levels, reset simulation, engine flow through global placement with its constraint checks, early sign-off of both levels, floorplan and scan check and its failure on broken settings |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make gds-ufd_engine`, `make gds-warta_ufd` | the flow to GDS; each stage keeps a database in build/LEVEL/ and is redone only when its inputs change |
| `make signoff` | every level rebuilt to GDS, `signoff run` on both, then the own scripts (several hours) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/views/ |
| `make scan-shift-ufd_engine`, `make scan-shift-warta_ufd`, `make reset-sim` | own scan and reset simulations |
| `make targets-LEVEL`, `make clocks-LEVEL`, `make clocks-flat`, `make flat-timing` | own target, clock and flat timing reports |
| `make model` | both Murphi models and their broken variants (outside CI, a few minutes) |

`build/` holds every result and can be a link to a cache folder. Every result is rebuilt from the committed files.
