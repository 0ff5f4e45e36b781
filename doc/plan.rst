Warta-UFD specification
=======================

Warta-UFD grows and merges union-find clusters for the decoder of a distance-11 surface code. It holds eight
identical engines, each a hardened partition (``ufd_engine``, instances ``u_engine0`` to ``u_engine7``), and a top
level (``warta_ufd``) that feeds them syndrome windows, returns their grown-edge maps in window order and masters
the register ring. It is built in ASAP7 with ``core_clk`` at 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V,
100 C), with hold also met at the fast corner. Ports, link formats and registers are given in doc/interface.rst.

Each engine decodes one window at a time. It loads the defects, grows the boundaries of odd clusters by half edges,
merges clusters joined by fully grown edges (weighted union with path compression), and once no odd cluster is left
it packs the fully grown edges into a map and streams it to the peeling block.

Decoding graph
--------------

The graph is that of one check type of the rotated distance-11 surface code over ``R`` rounds. Its 60 detectors per
round sit at lattice sites ``(a, b)`` with row ``a`` in 0 to 11, column ``b`` in 1 to 10 and ``a + b`` even. A data
qubit joins the two detectors diagonal to it, so site ``(a, b)`` has spatial neighbours ``(a +- 1, b +- 1)``, and
each detector also has a neighbour in the round before and after. Data qubits in the two outer columns meet only one
detector, and give boundary edges at ``b = 1`` and ``b = 10``.

We number sites by row and by ``c = floor((b - 1) / 2)``, which runs 0 to 4 in every row (``b = 2c + 2`` in even
rows and ``b = 2c + 1`` in odd rows). Detector ``s = 5a + c`` of round ``t`` is vertex ``v = 60t + s``.

Edge ownership
^^^^^^^^^^^^^^

Every edge is owned by exactly one of its ends, and every vertex owns at most three edges, named ``e0``, ``e1`` and
``e2``. A vertex owns the edges towards row ``a + 1`` and towards round ``t + 1``. Each vertex beside a side of the
lattice owns the boundary edge in the slot whose neighbour is missing. A vertex at ``c = 0`` of an odd row, or at
``c = 4`` of an even row, meets two outer data qubits (one in the first and last rows). Their boundary edges differ
by a weight-2 stabilizer of the other type, so we merge them into one boundary edge.

========  ===================================  ===================================  ===================
slot      even row ``a``                       odd row ``a``                        absent when
========  ===================================  ===================================  ===================
e0        ``(a + 1, c)``                       ``(a + 1, c - 1)``, boundary at c = 0   odd ``a = 11``, c > 0
e1        ``(a + 1, c + 1)``, boundary at c = 4  ``(a + 1, c)``                     ``a = 11``
e2        ``(a, c)`` in round ``t + 1``        ``(a, c)`` in round ``t + 1``        ``t = R - 1``
========  ===================================  ===================================  ===================

The other three edges of a vertex are owned by its neighbours, which we call its owners ``m0``, ``m1`` and ``m2``:
``m0`` owns its ``e0`` towards the vertex, and so on.

========  ===================================  ===================================  ===================
owner     even row ``a``                       odd row ``a``                        absent when
========  ===================================  ===================================  ===================
m0        ``(a - 1, c + 1)``                   ``(a - 1, c)``                       ``a = 0``, or even a with c = 4
m1        ``(a - 1, c)``                       ``(a - 1, c - 1)``                   ``a = 0``, or odd a with c = 0
m2        ``(a, c)`` in round ``t - 1``        ``(a, c)`` in round ``t - 1``        ``t = 0``
========  ===================================  ===================================  ===================

A round has 99 spatial edges between vertices, 12 boundary edges and, between rounds, 60 time edges, so 171 of the
180 slots are used. An interior vertex has six neighbours. The reference model checks that every vertex owns at most
three edges and that every edge has one owner.

Decoding rule
-------------

Each vertex starts as a cluster of its own. A cluster is odd when it holds an odd number of defects, and it touches
the boundary once one of its boundary edges is fully grown. A cluster is active when it is odd and does not touch the
boundary. Every edge has a growth of 0, 1 or 2 half edges. Rounds run while an active cluster exists.

1. Growth. Every vertex of an active cluster adds one half edge to each of its incident edges that is not full.
   An edge between two vertices of active clusters grows by two, and growth stops at 2.
2. Merge. For every edge that became full in this round, the clusters at its two ends are joined, and for every
   boundary edge that became full, its cluster touches the boundary.

Parity and the boundary flag change only in the merge step, so which vertices grow in a round is fixed at its start,
and the result does not depend on the order in which the engine handles vertices or unions. The engine stops when
no active cluster is left (at once for a window without defects). The grown-edge map gives, for every vertex and
slot, whether that edge is full at the end. The number of rounds run is reported in the engine's ``ROUNDS``
counter, and the reference model predicts both the map and the round count exactly.

Vertex record
-------------

Every vertex has a 64-bit record in one of eight record banks.

=========  ==========  ======  ================================================================
bits       field       group   content
=========  ==========  ======  ================================================================
9:0        parent      P       handle of the parent; a root is its own parent
20:10      size        S       vertices in the cluster (valid at a root), 1 to 1,024
21         parity      S       odd number of defects (valid at a root)
22         boundary    S       the cluster touches the boundary (valid at a root)
24:23      growth e0   G       half edges grown on e0 (0, 1 or 2)
26:25      growth e1   G       same for e1
28:27      growth e2   G       same for e2
29         fusion e0   G       e0 became full in this round's growth phase and is not merged yet
30         fusion e1   G       same for e1
31         fusion e2   G       same for e2
63:32      reserved    G       zero
=========  ==========  ======  ================================================================

A record is written by field group, using the bank's write mask, and no unit writes a group that another unit may be
updating at the time: expansions and the merge walk write G, unions write P and S, and path compression writes P.
This is what keeps a compression write from erasing growth (design review, case S1). The initial record of the
vertex with handle ``h`` has parent ``h``, size 1 and every other field 0. A defect's record has parity 1.

Bank map
--------

A vertex is stored at handle ``{bank[2:0], address[6:0]}``, and a record's parent field holds handles, so a find
step needs no hashing. For round ``t``, row ``a`` and column ``c``:

- bank = (a + 3c + 3t) mod 8
- address = 60 (t >> 3) + 5a + c for t < 16, and 120 + rank16(5a + c) for t = 16

``rank16(s)`` is the number of sites ``s' < s`` with ``(a' + 3c') mod 8 = (a + 3c) mod 8``, which is at most 7.

Neighbours fall in distinct banks. A step to row ``a + 1`` in the same column changes the bank by 1, a step to
``(a + 1, c + 1)`` by 4, a step to ``(a + 1, c - 1)`` by 6 and a step to the next round by 3. So the seven banks of a
vertex and its neighbours are ``h, h+1, h+4, h+2, h+7, h+3, h+5`` in an even row and ``h, h+6, h+1, h+7, h+4, h+3,
h+5`` in an odd row (mod 8), in the order self, e0, e1, m0, m1, e2, m2. These are distinct, and bank ``h + 6`` is free
in an even row and ``h + 2`` in an odd row.

The map is a bijection for every window size. For t < 16, rounds ``8g`` to ``8g + 7`` at one site occupy the same
address ``60g + s`` in banks ``h0(s) + 3t``, which are distinct since 3 is odd, and different sites have different
addresses. Round 16 has 7 or 8 sites per bank (banks 1, 3, 4 and 6 have 8), so ``rank16`` stays within the eight
addresses 120 to 127. ``tests/check_bank_map.py`` checks both properties exhaustively for every window of 1 to 17
rounds. A window holds at most 17 rounds (1,020 vertices) of the 1,024 records, because a window is a whole number of
rounds and the 18th would not fit.

Engine
------

Phases
^^^^^^

An engine passes through these phases for each window. ``ufd_engine_ctrl`` sequences them and the other units
start and report through it.

1. Clear after reset. Every record of the eight banks is written with its initial value, eight records a cycle
   (128 cycles), with ``busy`` high and ``syn_ready`` low.
2. Idle. ``syn_ready`` is high and ``busy`` low.
3. Load. The loader takes the window's beats, writes the record of every defect (initial value with parity 1) and
   pushes its handle onto the first boundary list, one defect a cycle. It takes the next beat once the defects of
   the current one are written. It counts the defects into the active-cluster counter.
4. Growth rounds. Each round has a growth phase and a merge phase, described below. A round starts only if the
   active-cluster counter is nonzero, so a window without defects goes straight to packing.
5. Pack and clear. The window drains first. The streamer then reads every record address of all eight banks
   (eight records a cycle), writes the initial value back, and packs the three full-edge bits of each vertex into
   the two list macros as map words (``6R`` words of 30 bits). This takes 128 cycles, plus 60 for round 16 when the
   window has 17 rounds.
6. Stream. The streamer sends ``ceil(3R / 2)`` beats, two map words a cycle (one from each list macro), so a beat
   every two cycles. After the last beat is accepted the engine counts the window and returns to idle.

On the 2% workload a window costs an engine about 305 cycles: 25 to load, 57 in growth phases, 48 in merge phases
(1.48 rounds on average) and 172 to pack and stream.

Memory access
^^^^^^^^^^^^^

Each bank (``ufd_bank_ram``, 128 x 64, one read and one write port on ``core_clk``, bit write mask) takes one read
and one write a cycle. A read whose address is sampled on the edge that ends cycle ``k`` returns its data in cycle
``k + 1``. A read and a write of one address sampled on the same edge return the old value.

In the clear, load and pack phases the loader or the streamer owns the banks' ports directly. In the growth and
merge phases, ``ufd_crossbar`` grants each bank's read port to one requester a cycle in fixed priority and returns
the data through an 8:1 mux per requester port, and every write goes through the forwarding window in
``ufd_find``. The forwarding overlay is applied per requester port, after the crossbar's mux.

=========  ===============================  ================================================
phase      read requesters, by priority     writers into the window
=========  ===============================  ================================================
growth     expansion (4 reads, all or none), expansion (up to 4 records, group G), compression
           root find (1 read)                (1 record, group P)
merge      merge walk (4 reads, all or none), merge walk (up to 4 records, group G), union
           union (up to 2 reads)             (loser's P and winner's S)
=========  ===============================  ================================================

Forwarding window
^^^^^^^^^^^^^^^^^

The window holds every write that is not yet in its bank. It has ``FWD_DEPTH`` entries (``ufd_pkg``, 16 planned, 8
to 24 accepted), each a handle, a 3-bit group mask (P, S, G) and 64 bits of data. There is at most one entry per
handle.

- Insert. A write issued in cycle ``k`` enters at the end of ``k``. If an entry for its handle exists, the write
  merges into it: its groups' bits are replaced and its groups are added to the mask. An entry that drains in the
  same cycle then stays valid with the merged data and drains again later. Otherwise the write takes a free entry. Writes to one handle in one cycle come from different groups and merge into one
  entry.
- Drain. In each cycle every bank that has entries writes its lowest-numbered entry to the SRAM, with the write
  mask of that entry's groups, and the entry is freed at the end of the cycle.
- Read. A read issued in cycle ``k`` returns, for each group, the youngest value written by a write issued in a
  cycle up to ``k + 1``. Entries present in cycle ``k`` are compared in cycle ``k`` (the early compare) and the
  matching entry's data is captured then, so an entry that drains and is replaced afterwards does not change the
  result. Writes issued in cycles ``k`` and ``k + 1`` are compared in cycle ``k + 1`` (the late compare), the
  second straight from the writer.
- Full. Up to six free entries are offered to the writers each cycle, chosen a cycle ahead from entries that are
  free and were not offered the cycle before, so an entry freed by a drain in cycle ``k`` can be taken in ``k + 2``.
  A writer counts every record it writes against the offer, whether or not it merges, which keeps the window's
  compares off the stall decision. Room is given in the order expansion or walk step, then compression in growth,
  and the union's two roots, then the walk step in merge. A writer that finds too little room does not write that
  cycle (see the stall rules). Because entries drain every cycle and a cycle
  inserts at most six writes, a window of 8 or more always makes progress.

In cycle ``k + 1`` the data path of a read is the SRAM clock-to-output, the late compare's select, the crossbar mux
and setup. The address compares of the early compare are off that path.

Growth phase
^^^^^^^^^^^^

The growth unit (``ufd_growth``) reads the current boundary list in order. Each listed vertex passes two pipelines.

The root find (``ufd_find``) runs ahead of the expansions and resolves the vertex's root status (parity and
boundary flag of its root). It reads the vertex's record. A root gives its own status. Otherwise the root status
cache (``ufd_growth``, 8 entries, keyed by handle, flushed at the start of every growth phase) is looked up with the
parent. On a miss the find walks the parent chain, one read per step, until it reads a root, and fills the cache
with the root and with the parent that missed. After a walk it then writes the root into the vertex's parent field
(group P), and after a cache hit it writes nothing, since the cache gives no root handle. This compression write is
dropped when the window has no room that cycle, and the growth phase ends only after it has been written or dropped.
Finds complete in list order and their results wait in an 8-entry queue, where each stays until its expansion has passed S2. Parent and status do not change in a
growth phase except by compression, which keeps every vertex in its cluster, so a find may read a record that an
expansion is about to update.

The expansion of a vertex ``v`` runs in three stages.

1. Issue (S0). The handles of ``v`` and its owners ``m0``, ``m1``, ``m2`` are read in one cycle. They lie in four
   distinct banks, and the expansion issues only when all four read ports are granted.
2. SRAM (S1). Data passes the crossbar and the forwarding compares.
3. Update (S2). The four records are registered at the start of S2. If the root status says active, every existing
   incident edge that is not full gains a half edge, and an edge that becomes full sets its fusion bit in its owner's
   record. The changed records are written (group G) in the same cycle. The vertex is pushed onto the next list if it
   still has an incident edge that is not full, unless it is an untouched vertex (its own root, size 1, parity 0).
   Every neighbour across an edge that became full in this expansion is pushed too (a boundary edge has none).
   Whether the vertex was active or not, it is counted in ``EXPANSIONS``.

An expansion issues every cycle. The next expansion reads in S0 and S1 while the previous one writes in S2, and
the late compare hands it the write, so two expansions that share a record need not wait for each other. This
replaces an in-flight record table (design review, case S4). S2 does not wait for a find, because the status comes
from the queue before issue. S2 stalls only when the window or the push staging register lacks room, and then the
expansions in S0 and S1 are squashed and issued again after it, from the vertices kept in the find queue.

Expansion rate
^^^^^^^^^^^^^^

The rate of one expansion a cycle is a rate of the filled pipeline, so we measure it on a round with a long list.
An expansion is counted when it passes S2 in a growth phase (``expansion`` of ``ufd_growth``, the strobe that
``EXPANSIONS`` counts), and a vertex that is squashed and issued again counts once. The measurement runs from the
round's first expansion to its last, both cycles included, and the rate is the expansions divided by those cycles.

Each cycle of that span without an expansion is charged to exactly one cause. If S2 holds a step, the cause is its
stall. Otherwise S2 is empty, and the cause is the reason why S0 issued nothing that reached S2 two cycles earlier.

============  ==================================================================================================
cause         charged when
============  ==================================================================================================
bank_port     S0 is ready and one of its reads is not granted (``rd_grant``)
window_room   S2 holds because the window offers too few entries (``window_room``)
push_staging  S2 holds because the push staging register is short (``staging_room``)
find_queue    every allocated vertex that has a root status is issued, and a find is outstanding
squash        a stall squashed the step, or S0 rested in the cycle after a stall (``stall``, ``stall_q``)
other         any other cycle, such as an empty intake
============  ==================================================================================================

The figure comes from ``make expansion-rate``, one of our own checks, and not from the sign-off bench, because a
bench run may not reach inside the design. The target builds the testbench in Verilator with the probe of
``tb/rate_probe.sv``, which watches the growth unit of engine 0, and runs the testbench's ``long_list`` test once for
each long-list case, sending the case's window to engine 0 alone. The cases (``tests/cases/long_list*.hex``) are
lists of several shapes, each a round of 346 vertices:

- ``long_list``: 66 lone defects, whose third round lists 346 vertices.
- ``long_list_time_pair_1`` to ``_6``: 173 pairs at one site in rounds t and t + 1 (t even), placed at random.
- ``long_list_column_pair_1`` to ``_3``: 173 pairs at sites (a, c) and (a + 1, c) of one round (a even).

Every cluster of a pair case is even after the first round, so that round is the only growth round. For each case
the probe prints the rate and the causes (``NOTE stalls``) of the round with the longest list, and the target gives
the lowest rate over the cases as ``FIGURE expansion_rate_long_list``. A case fails when the charged cycles do not
add up to the cycles without an expansion, when the probe's expansions differ from the rise of ``EXPANSIONS`` or its
rounds from the case's round count, and when no round lists at least 300 vertices. A missing, failed or unparsed case
fails the target, which then gives no figure. ``make expansion-rate-bad`` adds the first workload window as a case,
and the check must fail on that case's list length.

The workload's figure (``FIGURE expansions_per_cycle``, ``EXPANSIONS`` over ``GROWTH_CYCLES``) divides by every
cycle of every growth phase, so the fill and drain of lists of about ten vertices lower it. That figure is kept in
the README with its explanation.

Pushes and the next list
^^^^^^^^^^^^^^^^^^^^^^^^

A next-list flag per vertex (``ufd_growth``, eight arrays of 128 flops, one per bank, cleared at the start of each
growth phase) drops a second push of one vertex in a round. The seven vertices that an expansion can push lie in
distinct banks, so each array sees at most one test-and-set a cycle. Keeping the flag out of the record lets an
expansion test the flags of the neighbours whose records it does not read (design review, case S3).

Pushes enter a six-entry staging register, and the boundary queue writes three handles per list word, one word a
cycle. An expansion pushes at most six vertices (when all six edges become full, the vertex itself is not pushed).
An expansion whose pushes do not fit in the room left after this cycle's word stalls in S2, with the squash below, so
a run of expansions that each push more than three vertices proceeds at about one list word a cycle.

Merge phase
^^^^^^^^^^^

The merge walk passes the same current list again, with the same three stages as an expansion and the same four
reads. In S2 it clears every fusion bit it finds (group G) and sends a union request for each fused edge to the
union unit's 8-entry request queue: ``(v, u)`` for an edge between ``v`` and ``u``, and ``(v, boundary)`` for a
boundary edge. An edge marked in one record is seen by the walk of whichever end comes first, and the bit is clear
for the second, so each fusion gives one request. S2 stalls when the request queue has fewer than six free entries
or the window lacks room, with the same squash as in the growth phase.

The union unit (``ufd_union``) takes requests in order and commits them in that order.

1. Issue (U0). It reads ``x``, unless ``x`` equals the previous request's ``x``, and ``y``, unless the request is a
   boundary request. When both banks are granted the two reads issue together, otherwise one at a time, ``x``
   first, and the union goes on when both records are registered.
2. SRAM (U1).
3. Commit (U2). When ``y``'s record is a root and ``x``'s record is a root or ``x``'s root comes from the result
   register, the union commits in this cycle, provided the window has room for its writes. Without room it holds in
   U2, and the younger union is squashed and issued again. If the roots are equal nothing is written. Otherwise the root with the larger size wins
   (the smaller handle on a tie), the loser's parent becomes the winner (group P), and the winner gets the sum of the
   sizes, the exclusive-or of the parities and the or of the boundary flags (group S). A boundary request sets the
   boundary flag of ``x``'s root. The result register keeps the root that ``x`` belongs to after the commit
   (the winner, the common root when the roots were equal, or ``x``'s root after a boundary request) with its
   current size, parity and boundary flag. If a record read is not a root, the union reads its parent instead (one more U0 to U2 pass per
   step) and the next request, already in U0 or U1, is squashed and issued again.

The next union issues in the cycle before this one commits, so its reads in U1 see the commit's writes through the
late compare, and it commits against the current size, parity and boundary flag of its roots. This is the commit
test of the plan in another form, and it is why a union never uses the fields of a root from an earlier read
(design review, case S2). When requests share ``x`` (the fusions of one walked vertex), the later ones take
``x``'s root from the result register and do not wait for a find.

The union unit keeps the active-cluster counter: each commit adds the activity of the new root and subtracts that of
the two old ones (active means parity 1 and boundary 0). The merge phase ends when the walk has passed the list, the
request queue is empty and the last commit is written. A new round starts if the counter is nonzero, otherwise the
engine packs.

Stall and bypass rules
^^^^^^^^^^^^^^^^^^^^^^

These are all the stalls and bypasses of the pipelines, and the pipeline model checks exactly these.

- A read waits while a requester of higher priority holds its bank's read port in that cycle. An expansion or walk
  step issues only with all four reads granted.
- An expansion or walk step stalls in S2 when the window offers too little room for its writes, or the push
  staging register (growth) or the request queue (merge) has too little room. Younger steps in S0 and S1 are squashed
  and issued again, and S0 rests for one cycle after the stall, so that retried walk reads cannot starve the union's
  reads.
- A union holds in U2 when the window offers too little room for its writes, and the younger union is squashed.
- A union that finds a non-root reads the parent next, and the younger union in flight is squashed and issued again.
- A union whose ``x`` equals the previous request's ``x`` takes the root from the result register.
- A read returns the youngest write to its record issued up to its SRAM cycle, group by group.
- A compression write is dropped when the window has no room.

Boundary list
^^^^^^^^^^^^^

The list is a sequence of handles, three to a 32-bit word (bits 9:0, 19:10 and 29:20), in one list macro (256
words, 768 handles). ``ufd_boundary_queue`` reads the current list from one macro, at most one word a cycle, and
writes the next list into the other, at most one word a cycle. At the end of a round the macros swap. The loader
writes the first list.

A vertex is pushed at most once per round, so a window of 12 rounds (720 vertices) never fills a list. A larger
window can, and so can a load with more than 768 defects. When a push finds the next list full, it is dropped and the
overflow flag is set, and the next round is a scan round: the growth unit then takes every vertex of the window in
vertex order in place of the list, for both its growth and its merge phase. A scan round gives the same result as a
listed round, since a vertex that is not on a cluster's boundary changes nothing, so no vertex is lost. Pushes during
a scan round build the next list as usual. STATUS bit 2 records that a scan round was needed.

Loader
^^^^^^

``ufd_loader`` is the syndrome link slave. It finds the set bits of each beat one per cycle in vertex order, maps
each vertex to its handle (``ufd_bank_hash``), writes its record and pushes it. It checks the round count and the
position of ``syn_last`` and sets the header error flag as doc/interface.rst states.

Streamer
^^^^^^^^

``ufd_streamer`` packs and streams the map. Address ``60g + s`` of all eight banks holds site ``s`` of rounds ``8g``
to ``8g + 7``, so reading one address a cycle for ``s = 0`` to 59 feeds eight lanes, one per round, each with the
three full-edge bits of its round's next site. Each lane gathers ten sites (30 bits) into a map word. The eight
words of a group of ten sites go to an outbox and are written two a cycle, one into each list macro, word ``w`` at
address ``w >> 1`` of macro ``w & 1``. Round 16 is read site by site from bank ``(a + 3c) mod 8`` at address ``120 +
rank16(s)`` on one lane. Every record read is written back with its initial value in the same pass, including the
addresses that no vertex of this window uses.

When the collector grants the link, the streamer reads word pairs from both macros and sends a beat every two cycles.

Size
^^^^

The specification estimates about 24,000 cells an engine. At ``FWD_DEPTH`` 8, the smallest accepted depth, the
flow's synthesis gives 34,539 cells (flow/lib/synth.tcl, the engine build named in the README, reports/synth_stat.rpt),
so the estimate is not reached and the planned size of an engine is the synthesized one. Of these, 24,388 are logic
gates, 2,944 inverters, 1,943 buffers, 284 tie cells, 4,897 flip-flops, 73 clock gates and 10 macros. Nothing is
padded and no function is cut.

The flat netlist does not keep unit boundaries, so the split below comes from a synthesis of the same RTL with its
hierarchy kept (the flow's script without ``-flatten`` and with ``--keep-hierarchy``). That run gives 56,221 cells,
because constants and shared terms no longer cross unit boundaries, so its figures show the units' shares and not
their final sizes. Flip-flops are counted by name in the flat netlist.

=====================  ======================  ===========
unit                   cells, hierarchical     flip-flops
=====================  ======================  ===========
``ufd_find``           19,233                  821
``ufd_growth``         13,529                  2,032
``ufd_crossbar``       8,087                   16
``ufd_union``          3,360                   429
``ufd_streamer``       3,171                   656
``ufd_loader``         2,611                   167
``ufd_boundary_queue`` 807                     74
``ufd_ring_slice``     744                     282
``ufd_engine_ctrl``    79                      5
engine level           4,600                   415
=====================  ======================  ===========

The excess over the estimate lies in three places:

- The forwarding window. Each of its eight entries is compared with the handle of every requester port and
  overlays its G, P and S groups on that port's read data, which costs about 800 cells an entry at depth 8.
- The next-list flags. There are 1,024 of them (one per record), with a test-and-set per bank, which makes up half
  of the growth unit's flip-flops.
- The crossbar. Every requester port has an 8:1 mux of 64-bit read data, with no registers.

A deeper window only adds cells (runs/synth-fwd-depth.rst), so ``FWD_DEPTH`` stays at 8.

Top
---

- ``ufd_link_stage`` is a two-entry skid buffer with registered valid, ready, last and data. Each engine link
  crosses one stage per direction (16 stages), and the top's two ports have one stage each (``u_syn_port``,
  ``u_edge_port``). Every stage sits in the south strip.
- ``ufd_dispatch`` chooses, in the cycle after the window's first beat is accepted on the pins and with the mask of
  that cycle, the first engine after the last one chosen (in index order, wrapping) that is enabled by
  ``DISPATCH_MASK``, does not hold a window and does not report ``busy``, and records it in the order queue (eight
  entries). The
  window's beats then go to that engine's stage until ``syn_last``. The port stage takes a window's first beat only
  while an enabled engine is free.
- ``ufd_collect`` connects the stage of the engine at the head of the order queue to ``u_edge_port`` and holds every
  other engine's link stalled. When that map's last beat leaves the ``edge_*``
  pins, it pops the queue and the engine is free again.
- ``ufd_ring_master`` registers the external ring input, passes words through the top's register node and the
  engines (0, 1, 2, 3, 7, 6, 5, 4), and registers the result onto ``ring_out``. Each hop is a direct wire on
  ``ring_clk``.
- ``ufd_reset_sync`` for each domain sits next to its pin. The top registers the synchronized core reset once more
  for each engine row, and each engine registers it again at its port.

The top is about 15,000 cells, most of them in the link stages (16 links of about 130 bits, two entries each).

Crossings
^^^^^^^^^

Every signal that crosses between ``core_clk`` and ``ring_clk`` passes a ``ufd_sync`` (two flops per bit):
counters in Gray code, flags as levels, and the flag clear as a toggle. The dispatch mask crosses bit by bit as
levels, because each bit is meaningful alone. Every crossing is bounded by ``set_max_delay`` of 1.0 ns with hold
cut.

Resets, clock gating and scan
-----------------------------

A reset of one domain alone does what doc/interface.rst states. All resets inside the design are synchronous, and
only the reset synchronizers take the raw pins, because ASAP7's scan flop has no asynchronous reset.

Register groups that load under an enable are clock gated through ``ufd_clock_gate`` (ICGx1 with its test enable on
``scan_en``): window entries, lane and outbox words, link-stage entries and wide pipeline registers. Every gate's
enable is forced on while its domain's reset is asserted, because otherwise a gated flop with a reset sees no edge
during reset and keeps a stale value, such as a window valid bit after a scan shift (design review, R8).

In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns. Every flop is a scan flop, chains hold at most
300 flops and never mix clock domains, so no lockup latch is needed, and no chain ends on a synchronizer's first
stage. The chains are stitched by placement after synthesis.

Clocking
--------

``core_clk`` enters at the centre of the south edge and ``ring_clk`` on the west. Insertion delay is budgeted 245 ps
from the clock pin to each partition's clock pin and 350 ps inside a partition (595 ps flat). We plan 300 ps inside
and 220 ps at the top, leaving 75 ps in hand. These pin budgets are ``core_clk``'s. ``ring_clk`` reaches only 187
registers in a partition, so its tree there keeps 150 ps of the 350 ps, and its partition pins take up to 445 ps
at the top, where the ring's balance delays every pin to the one behind the longest channel trunk; its flat insertion
stays within the same 595 ps (``make clocks-flat`` measures it). Skew must stay within 80 ps inside a partition and
100 ps between communicating flops and SRAM pins across a boundary.

Inside a partition the SRAM clock pins hang on the register tree, not on a separate macro tree. Each SRAM's lead
on the register mean is set from the setup slack on both of its sides (address and write data in, read data out),
never below what keeps hold into the SRAM, and aimed between -15 and 35 ps. The banks' address side wants the
clock later, so they take the lower bound; below it the SRAM pins would become the partition's latest sinks and
eat into the flat budget. The upper bound keeps every SRAM pin within 80 ps of the partition's flops, since the
skew limit counts SRAM clock pins with the flops: the routed flops span about 62 ps, from 27 ps before their mean
to 35 ps after it. The taps are aimed on the placement estimate and land up to about 20 ps off after routing, so
the clock report accepts a mean lead of -35 to 60 ps. The top's own flops are delayed to the partitions' mean internal arrival. Each partition's
constraints carry the latency its own tree achieves, and the top's tree balances to it.

The tree is built as follows (``flow/ufd_engine/clock.tcl``, ``flow/warta_ufd/clock.tcl``):

- Every clock gate is sized before the tree to ``ICGx2`` (up to 32 loads) or ``ICGx4``, in SLVT. The wrapper's
  ``ICGx1_ASAP7_75t_R`` drives up to 248 flops, and its branch set an insertion delay of 422 ps in the first trial
  (runs/engine-cts-1.rst).
- Tree buffers are BUFx4, BUFx8 and BUFx12f in SLVT with M5 wire resistance, which took the engine's register mean
  from 316 to 271 ps against LVT. The tree adds about 300 SLVT cells to a block.
- In the engine the builder's trunk delay is cut back, leaf buffers far from their sinks are moved onto them, and
  every clock gate is hung again on the tree net that puts its flops at the ungated register mean. The SRAM clock
  pins are taken off the net before the tree, and each SRAM gets a BUFx4 beside its pins, fed from the ungated tree
  net that gives it the lead set from its slack.
- Each partition's port budgets count from its own register mean (``at_mean_arrival``), so the partition's timing
  view carries its latency from the clock pin. The top reads that latency from the partition's build.
- The top's ungated registers are cut along the strip into groups of 24 neighbours behind a tap buffer, and the
  tree builder builds only the subtrees below the taps and the clock gates. Above them the top builds two trees of
  its own from a buffer at the clock pin (``flow/warta_ufd/clock_partitions.tcl``). One reaches the eight partition
  clock pins and the other the taps and gates. Each halves its sinks along the strip, with a node buffer in the
  strip under each half's centre and a repeater on every wire longer than 80 um. The bisection never parts the
  gates and taps of one link stage, whose ungated registers get a tap of their own. A partition pin has a leaf
  buffer beside it, and the earlier pins get buffers in front of their leaf until all arrive within one buffer of
  the latest. The clock nets are routed first, with twice the spacing, and the north row's wires cross the south
  row on M7.
- The top's registers are then balanced group by group on those routes, a group being the registers below one gate
  or tap, at SS and at FF separately. A link stage's group aims at its own partition's register arrival (pin plus
  the partition's latency at the same corner, FF timed on the partition's own netlist) and every other group at the
  partitions' mean. While every group is early the top's root is delayed, so that most of the delay lies on the
  trunk that all groups share and hold checks between them get it back as common path. Each group still early then
  gets a chain that leaves the worse of its two corners smallest. The first version,
  with the tree builder's tree over the whole strip and one delay chain, left the link stages' groups 100 ps apart
  and 3,049 hold misses into the partitions (runs/top-route-1.rst).
- Detailed routing moves the partition pins from where the tree stage balanced them (review case U1), so the
  top's ECO stage balances them once more on the extracted routes (``flow/warta_ufd/balance.tcl``): clock cells
  that drive only partition pins take the next slower flavour of the same abstract until every pin is near the
  latest. It can only slow, and it leaves the top's registers as the tree stage aimed them, because the port
  budgets follow their mean (runs/top-route-6.rst).

Floorplan
---------

The floorplan, its derived sizes and margins, the pin plan and the partition's port budgets are in
doc/floorplan_notes.rst.

Verification
------------

The reference model (``model/ufd_model.py``) gives each window's map and round count exactly, and
``tests/gen_cases.py`` writes the cases in ``tests/cases/``. The self-checking testbench (``tb/``) drives the top
from those cases and checks every beat and the ring counters. One of its runs is the sustained workload, which prints
``FIGURE window_cycles`` (mean cycles from a window's first accepted syndrome beat to its last accepted map beat) and
``FIGURE expansions_per_cycle``, and gives the activity for power. The pipeline and dispatch protocols are
model-checked (doc/models.rst), and their counterexamples are bench cases. The tests and the findings they cover are
listed in doc/design_review.rst.
