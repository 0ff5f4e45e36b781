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

**The design is not signed off.** The engine is built to GDS by `make` and has had a whole sign-off run. The top
has been built through its clock tree, and its global routing did not converge. The misses stand in
signoff/pending with their figures.

## Targets and results

Figures come from the builds of commit 37748c2 and the run named (the engine's stages up to detailed routing were
built with commit 1b60645, whose steps for them are the same). The SRAM views are typical-only, so every timing,
power and IR figure that touches an SRAM is an estimate.

| target (specification) | limit | measured | source |
|---|---|---|---|
| engine setup at SS, extracted, sign-off | 0 or better | -18.96 ps, 41 of 10,909 endpoints | runs/signoff.csv, runs/engine-route-2.rst |
| engine hold at SS and FF, extracted, sign-off | 0 or better | met in func; -9.1 ps in shift at FF (`scan_in[19]`) | runs/reports/engine_signoff.txt |
| top setup and hold after the clock tree (placement estimates) | 0 or better | -77.7 ps setup, -50.5 ps hold, 3,049 hold misses | runs/top-route-1.rst |
| flat setup and hold, extracted, both levels | met at SS and FF | not run: the top is not routed | |
| mean cycles per window, 2% workload | at most 800 | 415 | bench run workload |
| expansions per growth cycle | 1 | 0.278 | bench run workload |
| cells per partition (estimate) | about 24,000 | 34,678 (sign-off's synthesized netlist) | runs/signoff.csv |
| cells at the top (estimate) | about 15,000 | 17,923 placed, 25,864 after the tree and hold repair | runs/reports/top_targets_place.txt, runs/reports/top_targets_cts.txt |
| SRAMs | 80 | 80 (10 per engine) | |
| partition utilization | 53% | 54.6% | runs/reports/engine_targets.txt |
| partition and top outline | about 1:1.2, about 2:1 | 1:1.193, 2.212:1 | runs/reports/engine_targets.txt, runs/reports/top_targets_cts.txt |
| channels between partitions | at most 12 um | 11.952 to 12.000 um | runs/reports/top_targets_cts.txt |
| SLVT share | at most 35% | 3.2% engine, 5.2% top | runs/reports/engine_targets.txt, runs/reports/top_targets_cts.txt |
| scan chains | at most 300 flops | longest 250 (engine), 256 (top); all 20 and 180 chains shift | runs/reports/engine_scan_shift.txt, runs/reports/top_scan_shift.txt |
| insertion delay in a partition, SS | 350 ps | 292.5 ps | runs/reports/engine_clocks.txt |
| insertion delay flat from the clock pin, SS | 595 ps | about 610 ps to the partitions' flops, 647 ps to the top's (estimates) | doc/clock_plan.rst |
| skew in a partition, SS / FF | 80 ps | 79.6 / 59.8 ps | runs/reports/engine_clocks.txt |
| skew across boundaries | 100 ps | about 50 ps between the register means at each corner (estimate); not measured path by path | doc/clock_plan.rst |
| hold buffers | under 8% of cell area | 2.6% engine; 12.2% top after the tree | runs/reports/engine_targets.txt, runs/reports/top_targets_cts.txt |
| static IR drop, partition / top | 1% / 2% | 1.20% engine (estimate, typical SRAM power); top not run | runs/reports/engine_signoff.txt |
| engine power on the workload | | 61.6 mW (estimate) | runs/signoff.csv |
| coverage, lines / branches | 90% | 100% / 99.8% at both levels | `make bench` |
| mutants caught, all / control | 85% / 70% | 90% / 90% (top), 93% / 80% (engine) | `make bench` |

## State

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table with findings R1 to R11 and S1 to S5.
- Reference model, generated cases, the bank-map proof, and both Murphi models (`make model`).
- RTL of both levels at full size, lint-clean. **RTL freeze is declared at commit 9266368**, the streamer fix that
  the reset simulation called for; a later RTL change needs a reason from a report, a review or a failing test.
  The twelve bench runs pass on both levels, with coverage (100% of lines and 99.8% of branches at both levels)
  and mutants, in CI.
- Own checks: scan shift simulation through all 20 engine chains (final netlist) and all 180 top chains (placed top
  with the final engine), four-state reset simulation in Icarus (CI), target report, clock report and flat timing
  scripts, each seen to fail on a bad input. The flat scripts have run only on placement estimates.
- The flow from RTL to GDS (`make gds-LEVEL`), run to GDS on the engine, with the partition views (LEF and Liberty
  at SS, FF and TT, one corner a session) and the hand-off views (`make views`). The top has run through its clock
  tree.
- CI (`.ci/run`).

Open (signoff/pending lists every miss with its figure):

- The engine's whole sign-off run fails on setup (-19 ps at SS), one shift-mode hold path, a tie cell's slew, the
  clock slew under one gate (66 ps against 60), IR drop (1.20% against 1%) and the RTL comparison (registers that
  synthesis does not keep by name). Its placement, grid, routing, DRC, LVS, equivalence, crossings, gate-level
  simulation, power, coverage and mutants pass.
- No repair on a routed database works yet, so the engine's last 19 ps of setup stay open (runs/engine-route-2.rst).
- The top's clock tree misses the flat insertion budget, and its link stages miss hold into the partitions by up to
  67 ps after the hold-buffer limit, which also costs setup. The top's global routing did not converge, so the top
  has no detailed routing, GDS, whole sign-off run or flat timing, and the flat timing and flat clock scripts have
  not run on a routed build.
- The engine's SRAM clock pins stand 15 ps ahead of the register mean, short of the 20 to 40 ps aimed for.
- The engine is 34,678 cells against the estimate of 24,000, at the smallest forwarding depth, and the expansion
  rate is 0.278 a cycle against one.
- The locked limits plan 48,000 and 30,000 cells, twice the specification's estimates; the README holds the design
  to the estimates.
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
