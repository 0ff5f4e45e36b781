Runs
====

One row per run that decided something. Timing is at SS with 5% derates and 30 ps of setup uncertainty, in the
functional mode, from the flow's own session. Hold is not judged before the clock tree, and routing figures
(overflow, DRC count) do not exist before routing. Area is the standard-cell area after the stage.
The runs before the flow was committed (3b188a9) ran on the working tree of the commit named, with the RTL as it
stood that hour; their records say which RTL they read.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 12 9 9 6 7 6 9

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - flow-bringup
     - before e01d87d
     - ufd_engine (stand-in)
     - placement
     - not kept
     - not kept
     - -
     - -
     - -
     - -
   * - synth-fwd16
     - e01d87d
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,596 (engine), 2,275 (top)
   * - engine-place-1
     - before e01d87d
     - ufd_engine
     - detailed placement
     - -170.6
     - -276,987
     - -
     - -
     - -
     - 6,537
   * - engine-place-2
     - e01d87d
     - ufd_engine
     - detailed placement
     - -6.2
     - -47.9
     - -
     - -
     - -
     - 5,889
   * - engine-cts-trial
     - e01d87d
     - ufd_engine
     - clock tree (no repair)
     - -181.0
     - -76,307
     - not run
     - -
     - -
     - not kept
   * - top-place-1
     - e01d87d
     - warta_ufd
     - detailed placement
     - +19.2
     - 0
     - -
     - -
     - -
     - 3,214
   * - synth-fwd-depth
     - eb3b0ef
     - ufd_engine
     - synthesis at depths 8, 16, 24
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine-place-3
     - 1104e9b
     - ufd_engine
     - detailed placement
     - +17.8
     - 0
     - -
     - -
     - -
     - 4,873
   * - mutants-1
     - 8633bc3
     - both
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-place-2
     - 1104e9b
     - warta_ufd
     - detailed placement
     - +12.7
     - 0
     - -
     - -
     - -
     - 3,163
   * - engine-cts-1
     - 1b60645
     - ufd_engine
     - clock tree and repair
     - -3.1
     - -37.5
     - +7.6
     - -
     - -
     - 5,250
   * - engine-route-1
     - 77fdaec (streamer before 9266368)
     - ufd_engine
     - detailed route, fill, trial sign-off
     - -14.5
     - -42.2
     - -8.0 (shift, FF)
     - 0
     - 0
     - 5,259
   * - engine-route-2
     - 1b60645, then this commit's ECO and extraction stages
     - ufd_engine
     - detailed route, GDS, views, whole sign-off run
     - -19.0
     - -339
     - -9.1 (shift, FF)
     - 0
     - 0
     - 5,265
   * - top-route-1
     - this commit
     - warta_ufd
     - clock tree; global routing stopped with overflow
     - -77.7 (after the tree)
     - -553
     - -50.5 (after the tree)
     - not removed after 22 extra passes
     - -
     - 3,928
   * - top-route-2
     - ce52ab8
     - warta_ufd
     - GDS, whole sign-off run
     - +18.1 (routed, extracted)
     - 0
     - -72.3 (FF, routed, extracted)
     - none
     - 98
     - 3,697
   * - engine-eco-1
     - 4276dbf, on a copy of engine-route-2's routed database
     - ufd_engine
     - ECO stage and sign-off routing, DRC, LVS and timing
     - +1.6
     - 0
     - -9.1 (shift, FF)
     - -
     - 0
     - 5,265
   * - engine-route-3
     - b3989ee (stages up to detailed routing 4276dbf)
     - ufd_engine
     - from synthesis to GDS, views, whole sign-off run
     - +3.9
     - 0
     - -9.8 (shift, FF)
     - 0
     - 0
     - 5,270
   * - expansion-rate-1
     - 053f20b, three RTL copies outside the repository
     - ufd_engine
     - bench and synthesis only
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-route-3
     - 31fc1ef on engine-route-3's engine
     - warta_ufd
     - global routing and its repair
     - +4.4
     - 0
     - -2.8 (FF)
     - 0
     - -
     - 3,952
   * - expansion-rate-2
     - 766b454
     - ufd_engine
     - bench, coverage, mutants and the long-list probe on the RTL with attempts 1 and 3
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine-route-4
     - ecb0f62 (stages from 766b454 to b70dc7f)
     - ufd_engine
     - from synthesis to GDS, views, whole sign-off run: SIGNOFF PASS
     - +1.1
     - 0
     - +2.7 (FF, both modes)
     - 0
     - 0
     - 5,277
   * - top-route-4
     - 1d5a3e3 (stages from ecb0f62), on engine-route-4's engine
     - warta_ufd
     - GDS, whole sign-off run, flat timing and clock reports
     - +17.7 (top, extracted); -49.9 flat
     - 0 (top); -2,003 flat
     - -0.46 (FF, top); -10.9 flat
     - 0
     - 104 router markers; DRC judged rules pass
     - 3,958
   * - top-route-5
     - ba79f74, on engine-route-4's engine
     - warta_ufd
     - GDS, whole sign-off run, flat timing and clock reports
     - +4.7 (top, extracted); -45.5 flat
     - 0 (top); -1,726 flat
     - +1.1 (FF, top); -0.7 flat
     - 0
     - 70 router markers; DRC see the record
     - 4,179
   * - top-route-6
     - daaae49, on engine-route-4's engine
     - warta_ufd
     - GDS after the post-route clock balance, whole sign-off run, flat timing and clock reports
     - +1.5 (top, extracted); -77.2 flat
     - 0 (top); -6,154 flat
     - +7.5 (FF, top); +3.6 flat
     - 0
     - 170 router markers; DRC see the record
     - 4,794
   * - top-route-7
     - 7138eea, on engine-route-4's engine
     - warta_ufd
     - GDS (flow figures only; databases lost before sign-off)
     - +1.54 (global route)
     - 0 (global route)
     - -10.56 (SS, global route)
     - 0
     - 17 router markers
     - 4,180
   * - engine-route-5
     - 4df2ae3, clean checkout
     - ufd_engine
     - GDS, ECO (2 setup swaps), whole sign-off run (SIGNOFF PASS) and own checks
     - +10.0 (extracted, after -1.26)
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 5,277
   * - top-route-8
     - 4df2ae3, clean checkout, on engine-route-5's engine
     - warta_ufd
     - detailed routing, stopped
     - +2.00 (global route)
     - 0 (global route)
     - -32.84 (global route)
     - 0
     - not reached
     - 4,183
   * - engine-route-6
     - c40a21a, clean checkout
     - ufd_engine
     - GDS, ECO (no swap), whole sign-off run (SIGNOFF PASS) and own checks
     - +1.2 (extracted)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 5,277
   * - top-route-9
     - c40a21a, clean checkout, then 79ef100 from the tree stage
     - warta_ufd
     - c40a21a: detailed routing, stopped; 79ef100: see the record
     - +0.71 (global route, 79ef100)
     - 0
     - +10.00 (global route, 79ef100)
     - 0
     - see the record
     - see the record
   * - top-route-10
     - 6354666 with a 44 um strip (9d391db's settings)
     - warta_ufd
     - first pass of detailed routing, stopped
     - +20.94 (global route)
     - 0
     - -16.46 (global route)
     - 0
     - 21,724 after pass 1
     - 4,125.3
   * - clean-signoff-1
     - 9d391db, clean checkout (engine built on 6354666, same inputs)
     - both
     - make signoff: engine SIGNOFF PASS, top SIGNOFF FAIL
     - +1.2 engine, +2.7 top
     - 0
     - +3.2 engine, -16.4 top (FF)
     - 0
     - engine 0, top 45 routing markers, DRC clean
     - 5,277.4 engine, 4,077.4 top
   * - top-route-11
     - 636732e with the top's output pin buffers, gcell origin and second hold round
     - warta_ufd
     - routed, ECO and final stages
     - +12.03
     - 0
     - -6.78 (FF)
     - 0
     - 94 routing markers
     - 4,223.5
   * - top-route-12
     - f50caf8, from clean-signoff-1's placement, 14 threads from the tree on
     - warta_ufd
     - routed, ECO, final, whole sign-off run and own checks
     - +1.13 (SS, extracted)
     - 0
     - +2.10 (FF)
     - 0
     - 48 routing markers, 2 DRC markers
     - 4,329.0
   * - clean-signoff-2
     - ff53352, clean checkout (engine and top placement built on 0d04a72, same inputs); release 1.0
     - both
     - make signoff: engine SIGNOFF PASS, top SIGNOFF OPEN
     - +3.5 engine, +8.5 top
     - 0
     - +3.2 engine, +0.5 top (FF)
     - 0
     - engine 0; top 43 routing markers, 2 DRC markers
     - 5,277.4 engine, 4,355.9 top
   * - mutants-3
     - 3226d71 (RTL of 766b454)
     - warta_ufd
     - the top's six mutant survivors read and probed on the bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants-4
     - 62c88f9 (bench), RTL of 766b454
     - warta_ufd
     - sign-off mutant check
     - -
     - -
     - -
     - -
     - -
     - -
   * - expansion-rate-3
     - e30b3cd
     - ufd_engine
     - the long-list probe on ten cases of three shapes: lowest 0.618
     - -
     - -
     - -
     - -
     - -
     - -
   * - engine-route-7
     - a675000 (synthesis to the tree stage on e6e4bb1 with 3e896c0's clock changes)
     - ufd_engine
     - from synthesis to GDS, views, whole sign-off run: SIGNOFF PASS; skew over every sink 70.4 ps
     - +3.4
     - 0
     - +5.2 (FF, both modes)
     - 0
     - 0
     - 5,225.6
   * - clean-signoff-3
     - bd5112b (engine and the top's stages to global routing built on a675000, same inputs)
     - both
     - make signoff: engine SIGNOFF PASS, top SIGNOFF FAIL (routing items without a pending row; OPEN once re-keyed)
     - +3.4 engine, +10.4 top
     - 0
     - +5.2 engine, +1.1 top (FF)
     - 0
     - engine 0; top 127 routing markers, 4 DRC markers
     - 5,225.6 engine, 4,366.0 top
