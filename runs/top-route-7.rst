Top on the 13.68 um origin grid, with pin buffers, routed to GDS
================================================================

This build of the top runs on the engine of runs/engine-route-4.rst and carries the changes of 512b80b, e5cf5fc
and 7138eea for the misses of runs/top-route-6.rst:

- partition origins on multiples of 13.68 um in x (column pitch 150.48 um, channels 11.376 um, 11.52 um west of the
  first column), so that each partition's west edge lies on a 0.57 um gcell boundary of the global router; the
  rows' west and east halo of runs/top-route-6.rst is removed;
- a BUFx6f_ASAP7_75t_L 1.6 um outside the edge of every partition input whose driver lies more than 40 um away
  (``buffer_partition_inputs`` in flow/warta_ufd/route.tcl), placed while the parasitics are placement estimates;
- ``set_max_fanout 24`` at the top's repair;
- repeaters at most 200 um apart again (7138eea): the first try of this build, at 100 um, read setup at -503 ps
  before repair and -81.5 ps after it on the global routes, because repeaters meant for the middle of a partition
  were legalised into channels up to 70 um aside and the global router took the wires round the partitions
  (``u_engine7/syn_data[118]``: 75.8 fF, 510.9 ps). Its detailed routing was stopped after six minutes.

``make -f flow/flow.mk THREADS=12 gds-warta_ufd`` from the floorplan. The databases of this build were lost with
the machine it ran on, before ``signoff run`` and the own checks had read them, so this record holds the flow's
own figures only. The clean-checkout build of runs/top-route-8.rst reran the same stage inputs as far as detailed
routing.

Floorplan
---------

Engines at x = 13.68, 164.16, 314.64 and 465.12 um; rows at y = 38.208 um (south) and 166.848 um (north). Die
618.354 x 285.660 um (176,639 um2), core 614.034 x 281.340 um.

Tree and global route
---------------------

The tree stage (263 s) added 167 pin buffers, repaired 268 fanout violations and 12 long wires with 673 buffers,
and added 304 hold buffers; setup +17.21 ps and hold +9.83 ps on placement estimates. Two nets stayed over the
fanout limit (33 and 25 loads). The ``core_clk`` partition pins arrived at 242.2 to 372.0 ps on placement
estimates, with the worst balance group at 25.2 ps.

.. list-table::
   :header-rows: 1

   * - global route
     - runs/top-route-6.rst
     - first try (100 um)
     - this build (200 um)
   * - overflow
     - 0
     - 0
     - 0
   * - wire length (um)
     - not kept
     - 1,100,310
     - 977,064
   * - setup before / after repair (ps)
     - - / +0.09
     - -503 / -81.5
     - -100.27 / +1.54
   * - hold after repair (ps)
     - -11.34
     - not reached
     - -10.56 (TNS -31.96, RSZ-0064, 28 cells resized, no buffers)
   * - cells after repair
     - 31,787
     - not kept
     - 26,712 (SLVT 6.1%, cell area 4,180.2 um2)

Repair on the global routes fixed 617 slew violations and 134 long wires with 972 buffers (3,299 in
runs/top-route-6.rst). The stage took 804 s.

Detailed routing
----------------

Violations after each pass: 16,544, 2,774, 2,221, 160, then down to 19 and 17, and 17 over passes 6 to 10
(runs/top-route-6.rst ended at 170). Detailed routing, the ECO stage, the final stage and the GDS took 96 minutes
together at 12 threads. The 17 markers were not read before the machine was lost.

What the changes did
--------------------

- With the origins on the gcell grid the router's markers fell from 170 to 17. Where the 17 stand was not read,
  so whether any of them are still at the partitions' east edges is not known from this build.
- The pin buffers and the 200 um spacing together cut the wire length by 11% against the first try and the repair
  buffers at global route from 3,299 to 972.
- Not known from this build: slew, clock slew, skew, flat timing and IR, since the sign-off run and the own checks
  did not run on it.
