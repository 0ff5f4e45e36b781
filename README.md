# Warta-UFD

Warta-UFD is the union-find cluster growth and merge subsystem of a surface-code decoder chip, built in ASAP7 for
900 MHz (`core_clk`, 1.111 ns at SS, 0.63 V, 100 C). Eight identical engines (`ufd_engine`, hardened partitions)
each decode one window of a distance-11 surface code (up to 17 rounds, 720 vertices at 12 rounds): they load the
defects, grow the boundaries of odd clusters by half edges, merge clusters by weighted union with path
compression, and stream the grown-edge map to the peeling block. The top (`warta_ufd`) dispatches windows to free
engines, returns the maps in window order and masters a register ring on its own clock (`ring_clk`, 10 ns). Each
engine holds eight 128x64 record banks and two 256x32 list macros, 80 SRAMs in all.

![Placed engine](doc/images/ufd_engine_placed.png)

The placed engine at FWD_DEPTH = 8 (run engine-place-3): record banks in mirrored pairs along the north edge, list
macros on the east side, links on the south edge.

## Targets and results

All figures are from commit 8fda75b (RTL unchanged since eb3b0ef, FWD_DEPTH 8), from the bench or the run named.
Nothing below comes from a routed or extracted layout yet, and the SRAM views are typical-only, so every timing
figure is an estimate until sign-off.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core_clk 900 MHz at SS, engine, placed | WNS within 55 ps at placement | +17.8 ps, TNS 0 | runs/engine-place-3.rst |
| core_clk 900 MHz at SS, top, placed | WNS within 55 ps at placement | +12.7 ps, TNS 0 | runs/top-place-2.rst |
| flat setup and hold, extracted, both levels | met at SS and FF | not yet run | |
| mean cycles per window, 2% workload | at most 800 | 415 | bench run workload |
| expansions per growth cycle | 1 | 0.278 | bench run workload |
| cells per partition (estimate) | about 24,000 | 33,845 after synthesis | runs/synth-fwd-depth.rst |
| cells at the top (estimate) | about 15,000 | 14,388 after synthesis | runs/top-place-1.rst |
| SRAMs | 80 | 80 (10 per engine) | |
| partition utilization | 53% | 52.0% | runs/engine-place-3.rst |
| SLVT share | at most 35% | 0.1% engine, 0.3% top | runs/engine-place-3.rst, runs/top-place-2.rst |
| scan chains | at most 300 flops | longest 250 (engine), 256 (top) | runs/engine-place-3.rst, runs/top-place-2.rst |
| insertion delay, partition / flat | 350 ps / 595 ps | not yet built (one untuned trial: 389 ps in the engine) | runs/engine-cts-trial.rst |
| skew, partition / across boundaries | 80 ps / 100 ps | not yet built | |
| hold buffers | under 8% of cell area | not yet built | |
| static IR drop, partition / top | 1% / 2% (3% per rail) | not yet run | |
| mutants caught, all / control | 85% / 70% | 90% / 90% (top), passed (engine) | `make bench` |

## State

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table with findings R1 to R11 and S1 to S5.
- Reference model, generated cases, the bank-map proof, and both Murphi models (`make model`), with their
  counterexample as a bench case.
- RTL of both levels at full size, lint-clean. The twelve bench runs pass on both levels through `signoff run
  --only lock,design,bench,mutants`.
- Constraints for both modes and levels, the flow through placement, scan insertion (chains stitched by location)
  and the floorplan check. Both levels are placed at 1.111 ns within the 5% allowed.
- CI (`.ci/run`).

Open (signoff/pending lists the misses with their figures):

- The engine is 33,845 cells against the estimate of 24,000, at the smallest forwarding depth.
- The expansion rate is 0.278 a cycle against one, because each growth phase's find and pipeline latency is
  exposed on the workload's short lists.
- Clock trees, routing, GDS, hand-off views, flat timing and every sign-off check beyond the bench have not run, so
  the design is not signed off.
- The locked limits plan 48,000 and 30,000 cells, twice the specification's estimates; the README holds the design
  to the estimates.

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: decoding graph, record, bank map, phases, pipelines, top, clocking |
| doc/interface.rst | ports, link formats, register ring and registers, resets, requests that meet |
| doc/floorplan_notes.rst | derived sizes, macro and pin placement, power grid, port budgets |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/models.rst | reference model, case files and the Murphi models |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command, version 1.6), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11, and `rumur` (Debian package) for
`make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff` counts
as signed off.

## Use

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: bank-map proof, model and case checks, bench on both levels, engine flow through global placement with its constraint checks, early sign-off of both levels, floorplan and scan check and its failure on broken settings |
| `make bench` | `signoff run --only lock,design,bench,mutants` on both levels |
| `make model` | both Murphi models and their broken variants (outside CI, a few minutes) |
| `make place-ufd_engine`, `make place-warta_ufd` | the flow to placement; each stage keeps a database in build/LEVEL/ |
| `make images` | the layout pictures in doc/images/ |

`build/` holds every result and can be a link to a cache folder. Every result is rebuilt from the committed files.
