Models and cases
================

The reference model (``model/ufd_model.py``) states the decoding graph, the decoding rule and both link formats
in plain Python, and ``tests/gen_cases.py`` uses it to write the bench cases in ``tests/cases/``. Two Rumur models
check the protocols that the bench can only sample: the dispatch and in-order return at the top
(``model/dispatch.m``) and the growth, find and union pipelines of one engine with its forwarding window
(``model/pipeline.m``).

Reference model
---------------

The model builds the graph of every window size from the slot tables of the plan and checks it, at import,
against the lattice itself: the edges owned through ``e0`` to ``e2`` are exactly the pairs of detectors diagonal to
a data qubit plus the time pairs, every edge has one owner, the owners ``m0`` to ``m2`` own their slot towards the
vertex, and a round has 99 spatial, 12 boundary and 60 time edges. ``ufd_model.py selftest-bad`` runs the same
check on a slot table with one wrong entry and must fail.

The decoder keeps no lists. Each round it marks the vertices of active clusters, grows every edge by the number
of active ends (at most to 2), and then joins the ends of every edge that became full. The self-test compares it
with a second decoder that rebuilds the clusters from the full edges every round, on 60 random windows.

For each window the model also counts the defects, rounds, growth steps (vertex-rounds in which a vertex of an
active cluster had an edge that was not full), fusions and boundary fusions.

Case files
----------

Every file is read with ``$readmemh`` into ``logic [127:0] mem [0:N-1]``. Its first lines are comments that name
the generator, the command and the seed.

=============  ==================================================================================
word           content
=============  ==================================================================================
0              bits 31:0 number of windows, bits 63:32 number of words in the file
header         bits 7:0 round field as sent, 15:8 syndrome beats sent, 23:16 grown-edge beats
               expected, 39:24 growth rounds expected, 40 header error expected, 63:48 defects
               decoded, other bits 0
syndrome       one word per beat as sent, ``syn_last`` on the last one
grown-edge     one word per expected beat, ``edge_last`` on the last one
=============  ==================================================================================

The expectation is computed from the beats as the engine receives them, so a malformed header is decoded with the
round count and the rounds that the interface gives it, and the defect count excludes ignored bits.
``make check-cases`` regenerates every file, compares it with the committed one, checks each stored expectation
against the model and must see a file with one flipped bit fail.

=============  ========  ==============================================================================
file           windows   content
=============  ========  ==============================================================================
workload       64        R = 12, independent errors on every edge at one rate, 2% defects on average
empty          7         no defects at R = 12, 1, 2 and 17
rounds         34        every R from 1 to 17 twice, a few random defects
adjacent       16        defects next to each other in vertex order and in the graph (pairs in a row,
                         a column and in time, whole rows, chains, squares, stars, across a row and a
                         round boundary), one shape a window, then mixed
sameroot       10        isolated defects far from the boundary, lines, and rings of defects that join
                         one root in one merge phase
dense          11        R = 12 at 10%, 30% and 60% and with every vertex a defect, then odd R with lists
                         longer than ``9R`` handles
full           1         R = 17 with all 1,020 vertices defects (the load list overflows)
malformed      19        round count 0, 25, 31 and 20, ``syn_last`` early and late, ignored bits set
backlog        12        eight slow windows that hold every enabled engine, then short windows that
                         wait with ``syn_ready`` low
long_list      1         R = 12, 66 lone defects at least three edges apart and off the boundary edges,
                         so that 346 active vertices grow in round 3 (``make expansion-rate``)
long_list_*    9         R = 12, 173 pairs at one site in rounds t and t + 1 (``time_pair``, six cases) or
                         at sites (a, c) and (a + 1, c) (``column_pair``, three cases), one window each,
                         whose only growth round has 346 active vertices (``make expansion-rate``)
=============  ========  ==============================================================================

The odd-R windows of ``dense`` leave list data at address ``3R`` of both list macros, where the two padding words
of an odd-R map are packed, and those words must still read zero.

The workload rate comes from the graph. A vertex of degree ``d`` is a defect with probability
``(1 - (1 - 2p)^d) / 2``, and the mean over the 720 vertices of a 12-round window is 2% at ``p = 0.003814``. The
workload file then gives these figures per window.

=================  =======  =====  =====
figure             mean     min    max
=================  =======  =====  =====
defects            14.05    2      23
rounds             1.48     1      2
growth steps       14.84    2      24
fusions            10.98    1      35
boundary fusions   0.53     0      2
=================  =======  =====  =====

Dispatch model
--------------

``dispatch.m`` has a source of three windows, ``u_syn_port``, the dispatcher with its round-robin choice and
``DISPATCH_MASK``, the order queue, two engines with a link stage in each direction, the collector, ``u_edge_port``
and a sink. Every link stage is a two-entry queue. A window has one or two syndrome beats and one or two map beats,
chosen freely, and the length of its map travels in its first beat as R does. An engine finishes decoding at any
time, so engines finish in any order, and its ``busy`` register follows its state one step late.

The source sends a first beat only while an engine that the mask enables neither holds a window nor reports
``busy``, and while no earlier window still waits for its engine or its route. Inside a window it sends whenever
``u_syn_port`` has room, so ``syn_ready`` then follows the chosen engine's link stage. The engine is chosen in a
later step with the mask of that step, and the window keeps it. A mask write in between therefore moves the window
to an engine that the new mask enables, or makes it wait until one is free. The route opens once the beats of the
window before have left ``u_syn_port``. The order queue pops when a map's last beat leaves ``u_edge_port``, and the
engine is free one step later, as ``holding`` is a register in the RTL. The ring may write any mask twice at any
time. Only the last write must be nonzero, because a zero mask holds every later window for ever.

A component that receives a message its state does not expect stops the check: a route that starts on a beat that
is not a first beat or sees a first beat inside a window, an engine that receives a beat of another window or out
of order, or any beat while it decodes or streams, and a map beat at the head engine that belongs to another
window. The sink checks that maps leave in window order with ``edge_last`` on the right beat. The invariants are:

- No first beat is accepted while no enabled engine is free. The mask at acceptance is kept as a ghost, and an
  engine that it enables must be free for as long as the window waits for its choice.
- Every window in the top waits for its choice or is in the order queue, and there are no more of them than
  engines.
- An engine holds at most one window and a window one engine.
- An engine that is busy or has beats in its link stages is in the order queue and held.
- An engine that is not idle decodes the window that the queue gives it, and the queue is in window order.

A stuck state is a deadlock, and the liveness property requires that every state can still return all three maps.
Cover statements make the run fail unless ``syn_ready`` is seen low between windows with the mask at ``0x1`` and
engine 0 holding a window and with the mask at 0, a window waits for its engine after a mask write, a window goes
to an engine that was enabled only after its first beat was taken, an engine is chosen while the beats of the
window before are still routed, an idle engine stays held while its last map beat is in ``u_edge_port``, and a map
waits behind an older one.

The model leaves out beat contents, header errors (only the position of ``syn_last`` matters to the top), the
clear after reset, both resets, the ring and cycle timing. Taking a beat and writing the mask are separate steps.
Because ``syn_ready`` is a register, the RTL can take a first beat one cycle after the mask has changed, which the
model covers as a write that arrives just after the beat. The choice, the push into the order queue and setting
``holding`` are one step, although the RTL pushes a cycle later.

Pipeline model
--------------

``pipeline.m`` runs one engine cycle by cycle from the first growth phase until no active cluster is left. Each
rule firing is one cycle. The sizes are scaled down while every rule of the plan is kept.

=========================  =================  ===================================================
item                       design             model
=========================  =================  ===================================================
vertices, banks            1,020, 8           5 on a path, bank = handle mod 2
reads per expansion        4 in 4 banks       2 in 2 banks (the vertex and its one owner)
forwarding window          16 entries         2 entries
find queue                 8                  4
root status cache          8 entries          one per vertex, no eviction
push staging register      6, one word of 3   2, one handle a cycle
request queue              8, walk needs 6    3, walk needs 2
=========================  =================  ===================================================

Vertex ``v`` owns the edge to ``v + 1``, and vertex 4 owns a boundary edge. The starting states are 2,560 with a
preset parent chain of depth three over vertices 0 to 3 (either direction), any parity of both clusters, growth 0
or 1 on every edge and ten orders of the first list, and 320 with five single vertices and any set of defects.
In every cycle the list read may or may not deliver the next vertex, to the find in a growth phase and to the walk
in a merge phase, so all relative timings of the units are explored.

The model checks these properties.

- Ownership. One writer per field group and record in a cycle, each unit writes only its own groups, a record has
  at most one window entry, each bank read port has one owner a cycle, and an expansion or walk step always gets
  its reads.
- Data. Every read returns the golden record, which takes every write when it is issued, as it stands at the end
  of the read's SRAM cycle. At the end of every cycle the bank overlaid with the window equals the golden record.
  A union commits only on current roots with their current size, parity and boundary flag. After a growth phase
  the growth of every edge and every fusion bit equal the decoding rule applied to the round's starting state,
  so no growth is lost. After a merge phase the clusters, sizes, parities, boundary flags and the active-cluster
  counter equal the rule, and no fusion bit is left. At the start of a round every vertex of an active cluster
  with an edge that is not full is on the list, once.
- Order. Unions commit in the order the walk issued them.
- Deadlock. A stuck state is an error, and the liveness property requires that every state can still finish.

Cover statements make the run fail unless the interesting events happen: a write to a record whose entry drains
in that cycle, a write that merges into a waiting entry, two writers of one record in one cycle, both late
compare paths, a dropped second push, stalls for the staging register and the window with a replay, an expansion
that writes a record while its find walks the chain, cache hits, walks of two or more steps, unions that read a
parent, squash a younger union, take the root from the result register, join one cluster, set the boundary flag,
wait for the window, split reads of one bank and wait for the walk, and walk stalls for the request queue and
the window.

Two events of the plan are not reached at this size, because a find always resolves before the expansions that
follow it in the list: a compression that is dropped for lack of room, and a compression issued in the same cycle
as an expansion that holds the record in S1 or S2. The race that matters for the record groups is reached, where
an expansion writes the growth of a record after its find has read it and the compression writes the parent
later.

The model leaves out scan rounds and list overflow, the loader, packing and streaming, the counters, three
handles per list word, cache eviction, the real bank hash and crossbar timing.

Decisions
^^^^^^^^^

The plan leaves these points open, and the model takes the choice given here. The RTL must make the same choice
or one that the model shows to be equivalent.

- A find issues the read of the next parent in the cycle after the data returns, and may take the next listed
  vertex in the cycle in which the previous find resolves. The compression write is issued in the cycle after the
  root is read, and only after a walk (a cache hit gives the status, not the root).
- The growth phase ends only when the compression register is empty, so a compression never meets a union.
- An entry that drains in a cycle is not free for a write issued in that cycle, and a write takes the
  lowest-numbered free entry.
- Window room goes to the expansion before the compression, and to the union commit before the walk step.
- A union without room for its commit holds in U2 and the younger union is squashed, as for a parent read.
  Holding the younger union in U1 instead would let it commit on roots read before the older commit.
- The union issues its reads all together or not at all. When the two reads fall in one bank, it reads the
  ``x`` side first and the ``y`` side in the next pass.
- A request leaves the queue when it commits. The walk needs two free entries counted at the start of the cycle,
  and a request enters the queue at the end of the cycle, so the union can issue it in the next cycle.
- After a request whose roots are equal, the result register holds that root unchanged, and after a boundary
  request it holds ``x``'s root with the boundary flag set. It is cleared at the start of a merge phase.
- The staging register has room for what it holds at the start of the cycle, without the handle that leaves in
  that cycle.

Fault runs
----------

``make model`` also builds six broken variants (``FAULT`` in each file) on one thread, and each must fail with
its own message.

==========  =========================================================  =======================================
model       fault                                                      failing check
==========  =========================================================  =======================================
dispatch    the choice ignores whether an engine holds a window        a free engine still has a window
dispatch    the collector takes a map beat from any engine             map beat belongs to another window
dispatch    the port takes a first beat with no free engine            no first beat is accepted while no
                                                                       enabled engine is free
pipeline    no late compare                                            read misses the youngest write
pipeline    compression writes the whole record                        growth lost in a growth phase
pipeline    no next-list flag                                          vertex listed twice
==========  =========================================================  =======================================

Results
-------

Both models pass on two threads (``make model MODEL_THREADS=2``). Times are wall-clock on a loaded 15-core machine.
The dispatch verifier compiles in about 3 seconds and the pipeline verifier in about 20. Most of the pipeline time
goes to the liveness proof after a 6-second search.

==========  ==========  ===========  ===========
model       states      rules fired  check time
==========  ==========  ===========  ===========
dispatch    88,408      394,234      2 s
pipeline    441,955     882,063      17 s
==========  ==========  ===========  ===========

Counterexamples
^^^^^^^^^^^^^^^

The dispatch model gave one counterexample to an earlier interface, which let the two-entry ``u_syn_port`` take
up to two beats of a new window while every enabled engine held a window. With the mask at ``0x1`` and engine 0
holding window 0, the first beat of window 1 was accepted (trace: window 0 and window 1 sent, mask written to 1,
window 0 dispatched). The interface now keeps ``syn_ready`` low between windows in that state, the model checks it
with the first invariant, and fault 3 brings the old port back. ``tests/cases/backlog.hex`` stays as the directed
case. It sends slow windows and then short ones, and with the mask at ``0x1`` ``syn_ready`` must stay low after
the first window's last beat until its map has left the edge pins.
