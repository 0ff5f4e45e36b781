Warta-UFD interface
===================

Warta-UFD takes syndrome windows of a distance-11 surface code on one link, decodes each in one of eight
union-find engines, and returns the grown-edge map of every window on a second link in the order the windows
arrived. Configuration and status are reached over a register ring on its own clock. This note gives what can be
seen at the ports and registers of both levels, ``warta_ufd`` (the top) and ``ufd_engine`` (the partition). The
decoding graph, the vertex numbering and the phases of an engine are defined in the plan (doc/plan.rst), and the
pin positions, budgets and supply of the macro in doc/integration.rst.

Clocks and resets
-----------------

``core_clk`` (1.111 ns) runs the links, the dispatcher, the collector and the engines. ``ring_clk`` (10 ns) runs the
ring and its registers. The two are asynchronous. In shift mode both run at 10 ns.

At the top, ``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each passes a two-flop reset
synchronizer next to its pin, so a reset is asserted two rising edges of its clock after the pin falls and released
two edges after it rises. At the top, the outputs of a domain are low after the third rising edge of its clock after
its pin falls. A beat or word that they show up to that edge is transferred, and syndrome beats and ring words taken
up to it are lost with the reset. The synchronizer has no asynchronous clear and every register behind it is reset
synchronously, so the clock must run during reset. A reset must be held for at least 4 cycles of its clock. The top
registers its synchronized core reset once more for each engine row, so the engines enter and leave the core reset
two ``core_clk`` cycles after the top's own registers, and the ring reset one ``ring_clk`` cycle after them.

At the partition, ``core_rst_n`` and ``ring_rst_n`` are synchronous active-low inputs, already synchronized by the
top. The engine registers each once at its port, so the engine enters and leaves reset one cycle after its port.

Top ports
---------

===================  =====  =====  ==========  =====================================================
port                 dir    width  clock       function
===================  =====  =====  ==========  =====================================================
core_clk             in     1                  core clock
core_rst_n           in     1      none        core domain reset, asynchronous, active low
ring_clk             in     1                  ring clock
ring_rst_n           in     1      none        ring domain reset, asynchronous, active low
syn_valid            in     1      core_clk    syndrome beat valid
syn_ready            out    1      core_clk    syndrome beat accepted when high with syn_valid
syn_last             in     1      core_clk    last beat of a window
syn_data             in     128    core_clk    syndrome beat
edge_valid           out    1      core_clk    grown-edge beat valid
edge_ready           in     1      core_clk    grown-edge beat accepted when high with edge_valid
edge_last            out    1      core_clk    last beat of a map
edge_data            out    128    core_clk    grown-edge beat
ring_in_valid        in     1      ring_clk    ring word valid
ring_in_data         in     32     ring_clk    ring word
ring_out_valid       out    1      ring_clk    ring word valid
ring_out_data        out    32     ring_clk    ring word
scan_en              in     1      core_clk    scan shift enable, 0 in functional mode
scan_in              in     180    per chain   scan chain inputs
scan_out             out    180    per chain   scan chain outputs
===================  =====  =====  ==========  =====================================================

Partition ports
---------------

The partition has the same link and ring ports as the top, with synchronous resets, one extra output and 20 scan
chains.

===================  =====  =====  ==========  =====================================================
port                 dir    width  clock       function
===================  =====  =====  ==========  =====================================================
core_clk             in     1                  core clock
core_rst_n           in     1      core_clk    core domain reset, synchronous, active low
ring_clk             in     1                  ring clock
ring_rst_n           in     1      ring_clk    ring domain reset, synchronous, active low
syn_valid            in     1      core_clk    syndrome beat valid
syn_ready            out    1      core_clk    syndrome beat accepted
syn_last             in     1      core_clk    last beat of a window
syn_data             in     128    core_clk    syndrome beat
edge_valid           out    1      core_clk    grown-edge beat valid
edge_ready           in     1      core_clk    grown-edge beat accepted
edge_last            out    1      core_clk    last beat of a map
edge_data            out    128    core_clk    grown-edge beat
ring_in_valid        in     1      ring_clk    ring word valid
ring_in_data         in     32     ring_clk    ring word
ring_out_valid       out    1      ring_clk    ring word valid
ring_out_data        out    32     ring_clk    ring word
busy                 out    1      core_clk    engine cannot take a new window
scan_en              in     1      core_clk    scan shift enable
scan_in              in     20     per chain   scan chain inputs (0 to 18 on core_clk, 19 on ring_clk)
scan_out             out    20     per chain   scan chain outputs
===================  =====  =====  ==========  =====================================================

``busy`` is high in reset, while the banks are cleared after reset (128 cycles), and from the first syndrome beat of
a window that the engine accepts until its last grown-edge beat has been accepted. It is registered. It rises on
the edge that accepts the first beat and falls on the edge after the one that accepts the last beat. The engine
takes no beat of a new window while it is busy.

At the top, ``scan_in[20e+k]`` and ``scan_out[20e+k]`` are chain ``k`` of ``u_engine<e>`` (e = 0 to 7, k = 0 to 19),
bits 160 to 178 are the top's own core_clk chains and bit 179 is its ring_clk chain. No chain holds more than 300
flops, and no chain mixes clock domains.

Links
-----

Both links use valid/ready flow control on ``core_clk``. A beat is transferred on a rising edge where valid and ready
are both high. Once valid is raised it stays high, with data and last unchanged, until the beat is transferred.
Ready may rise and fall at any time, and the sender must not wait for ready before raising valid. Every valid,
ready, last and data output is driven straight from a register, and no ready output depends on the valid input
of the same cycle.

Syndrome window
^^^^^^^^^^^^^^^

A window holds ``R`` measurement rounds (1 to 17, 12 in normal use) of 60 detectors each, so it has ``60 R``
vertices (720 for 12 rounds). Vertex ``v = 60 t + s`` is detector ``s`` (0 to 59) of round ``t``. A window is
``ceil(R / 2)`` beats, and ``syn_last`` is high on the final one.

=============  ==========================================================================
bits           content of syndrome beat k
=============  ==========================================================================
59:0           defect bits of round 2k, bit s for detector s (1 = defect)
119:60         defect bits of round 2k + 1, bit 60 + s for detector s
124:120        in beat 0, the round count R, ignored in later beats
127:125        ignored
=============  ==========================================================================

For odd ``R`` the upper half of the final beat is ignored. A round count of 0 is taken as 1 and a count above 17 as
17. A window whose ``syn_last`` comes before beat ``ceil(R / 2) - 1`` is decoded with the missing rounds free of
defects, and beats after beat ``ceil(R / 2) - 1`` are accepted and discarded until ``syn_last``. Each of these three
cases sets the engine's header error flag. The link never stalls for good on a malformed window.

Grown-edge map
^^^^^^^^^^^^^^

The map gives three bits per vertex, one for each edge that the vertex owns (plan, decoding graph), set when that
edge is fully grown. It is sent as ``ceil(3 R / 2)`` beats (18 for 12 rounds), ``edge_last`` on the final one. Each
beat carries four 32-bit words, and word ``w`` covers vertices ``10 w`` to ``10 w + 9``.

=============  ==========================================================================
bits           content of grown-edge beat n
=============  ==========================================================================
32k+29:32k     word w = 4n + k (k = 0 to 3): bit 3j + i is edge e_i of vertex 10 w + j
32k+31:32k+30  zero
=============  ==========================================================================

Words at or beyond ``6 R`` (in the last beat when ``R`` is odd) are sent as zero. An edge that does not exist
(plan, decoding graph) always reads 0.

Order and throughput
^^^^^^^^^^^^^^^^^^^^

Maps leave in the order in which their windows' first beats were accepted. Each engine holds at most one window.
Between windows ``syn_ready`` is high only while an engine is enabled by the dispatch mask, holds no window and is
not busy, and no earlier window still waits for its engine, so the first beat of a window is accepted only when an
engine is free for it. Within a window it follows the chosen engine's link stage. An engine is free for a window
whose first beat is accepted on a later edge than the one on which its map's last beat leaves the ``edge_*`` pins. An
engine that finishes early holds its map until every earlier window's map has been sent.

Once a map's first beat has been transferred, and while ``edge_ready`` stays high, each further beat of that map
follows within three cycles of the one before (one beat every two cycles from an engine that did not wait).

The sustained workload (windows of 12 rounds with 2% of vertices defective, offered back to back, ``edge_ready``
always high) must average at most 800 core cycles from a window's first accepted syndrome beat to its last
accepted grown-edge beat.

Register ring
-------------

The ring carries 32-bit words on ``ring_clk``, one per cycle when ``ring_*_valid`` is high. Inside the subsystem it
passes nine nodes, each of which registers the word once: node 0 is the top's register block, then the engines in
the order 0, 1, 2, 3, 7, 6, 5, 4. A word leaves on ``ring_out`` 11 ring cycles after it enters on ``ring_in``
(one register in, nine nodes, one register out). There is no flow control, and every word in comes out.

=============  ==========================================================================
bits           field
=============  ==========================================================================
31             write (1) or read (0)
30             response: set by the node that served the request
29:26          hop count: the target is the node this many hops after node 0
25:22          register number
21:16          reserved, forwarded as received, zero in a response
15:0           write data, or read data in a response
=============  ==========================================================================

A node that receives a request (bit 30 clear) with hop count 0 serves it and sends on a response with the same write
bit, hop count and register number. A read response carries the register's value. A write response carries the 16
bits written, or zero if the register is read-only. A register number with no register reads as zero, ignores writes
and answers a write with zero. A request with a nonzero hop count is sent on with the count decreased by one, and a
response is sent on unchanged, including a response that enters on ``ring_in``. A request for hop 9 or more therefore
leaves on ``ring_out`` as a request (bit 30 clear) with its count decreased by nine, and the sender must treat it as
unanswered. The data bits of a cycle with ``ring_in_valid`` low are ignored.

Hop counts by engine: engine 0 is 1, engine 1 is 2, engine 2 is 3, engine 3 is 4, engine 7 is 5, engine 6 is 6,
engine 5 is 7, engine 4 is 8.

Top registers (node 0)
^^^^^^^^^^^^^^^^^^^^^^

====  ==============  ======  ========  ==========  ============================================================
reg   name            access  reset     reset by    content
====  ==============  ======  ========  ==========  ============================================================
0     ID              RO      0x5755                identification
1     DISPATCH_MASK   RW      0x00FF    ring        bit e enables engine e for new windows, bits 15:8 read 0
2     STATUS          RO      -                     bits 7:0 engine e holds a window, bit 8 core domain in reset,
                                                    bits 15:9 zero
3     WINDOWS_IN      RO      0         core        windows given an engine, modulo 2^16
4     WINDOWS_OUT     RO      0         core        maps sent, modulo 2^16
5     SCRATCH         RW      0         ring        no function
====  ==============  ======  ========  ==========  ============================================================

Engine registers (nodes 1 to 8)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====  ==============  ======  ========  ==========  ============================================================
reg   name            access  reset     reset by    content
====  ==============  ======  ========  ==========  ============================================================
0     ID              RO      0x5545                identification
1     STATUS          RO      -                     bit 0 busy, bit 1 header error, bit 2 list overflow seen,
                                                    bit 3 core domain in reset, bits 15:4 zero
2     WINDOWS         RO      0         core        maps sent, modulo 2^16
3     ROUNDS          RO      0         core        growth rounds run, modulo 2^16
4     EXPANSIONS      RO      0         core        expansions issued in growth phases, modulo 2^16
5     GROWTH_CYCLES   RO      0         core        core cycles spent in growth phases, modulo 2^16
6     SCRATCH         RW      0         ring        no function
7     CONTROL         WO      -                     write bit 0 = 1 to clear the header error and overflow flags,
                                                    reads 0
====  ==============  ======  ========  ==========  ============================================================

STATUS bits 1 and 2 are flags kept until a CONTROL clear or a core reset. The other STATUS bits follow their
sources.

The counters and flags are kept on ``core_clk`` and reach the ring domain through synchronizers (counters in Gray
code), so a read shows a value that was current at most four ring cycles earlier. After a window's last map beat has
been accepted at the engine's port, ``WINDOWS``, ``ROUNDS``, ``EXPANSIONS`` and ``GROWTH_CYCLES`` include that window
within 2 core cycles plus 4 ring cycles. ``WINDOWS_IN`` counts a window when the dispatcher gives it an engine, one
cycle or more after its first beat is accepted, and ``WINDOWS_OUT`` counts a map when its last beat leaves the
``edge_*`` pins.

The flag clear takes effect in the core domain within 4 core cycles of the ring edge on which the engine's node
serves the CONTROL write. A STATUS read of the same engine that enters the ring three or more ring cycles after the
CONTROL write sees the flags clear, and one that follows it more closely may still see them set.

The dispatch mask reaches the dispatcher through a synchronizer as well, within 3 core cycles of the write. The
dispatcher gives a window its engine in the cycle after the window's first beat is accepted, with the mask it
holds in that cycle, and the window keeps that engine to its end. If that mask enables no free engine, the window
waits until one is enabled and free.

``ROUNDS`` counts the growth rounds of the algorithm in the plan, so it is exact and can be checked against the
reference model. ``EXPANSIONS`` counts listed vertices taken in growth phases (every vertex of the window in a scan
round, and a vertex taken again after a replay only once), and ``GROWTH_CYCLES`` counts cycles with the engine in a
growth phase. Which vertices reach the next list can depend on the order of expansions in a round, so
``EXPANSIONS``, unlike ``ROUNDS``, is not fixed by the decoding rule alone. ``EXPANSIONS`` over ``GROWTH_CYCLES``
is the expansion rate that the workload reports.

Resets
------

Core reset alone
^^^^^^^^^^^^^^^^

A core reset alone (``core_rst_n``) returns the dispatcher, the collector, the link stages and every engine to
idle. Windows and maps in flight are lost, including map beats held in the link stages, and the order queue is
emptied. The next window goes to engine 0 if it is enabled. Each engine clears its banks (128 cycles) after the
reset ends, with ``busy`` high. The top keeps ``syn_ready`` low during the reset and until every engine has
finished clearing, and ``edge_valid`` is low during the reset. The core-domain counters and flags restart from
zero (``WINDOWS_IN``, ``WINDOWS_OUT`` and every engine's counters and STATUS flags).

The ring domain is not affected. Its registers keep their values, ring words continue to flow and are served,
and engine STATUS bit 3 and top STATUS bit 8 read 1 while the core domain is in reset. A core reset shorter than
one ring cycle may pass without showing in STATUS. A CONTROL write served while the engine's core domain is in
reset, as the ring domain sees it, has no effect.

Ring reset alone
^^^^^^^^^^^^^^^^

A ring reset alone (``ring_rst_n``) returns the ring master, the top's register block and every engine's ring slice
to their reset values: ``DISPATCH_MASK`` to 0x00FF and both SCRATCH registers to 0. ``ring_out_valid`` is low during
the reset, and words that arrive on ``ring_in`` during the reset or that were in the ring when it began are lost.
The core domain is not affected, except that the dispatch mask returns to 0x00FF. The counters and flags live in
the core domain and keep their values, and a ring reset never clears the flags.

Both resets
^^^^^^^^^^^

At power-on and after a scan shift both domains are reset, in either order. Each engine's flag-clear toggle is
reset by the core reset as the ring domain sees it, so ``core_rst_n`` is held low for at least 4 ring cycles while
``ring_clk`` runs. After a shorter core reset the toggle starts at an arbitrary value, which can clear the flags once
within 3 core cycles of the core reset's end, while they are still clear, and which a four-state simulation keeps
unknown, so that the flags read X after their first error.

First transfer after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================  ============================================================================
reset released                    first transfer
================================  ============================================================================
top ``core_rst_n``                ``syn_ready`` rises 137 ``core_clk`` cycles after the pin rises (2 in the
                                  synchronizer, 2 in the reset registers, the bank clear of 128 and the engine's
                                  and dispatcher's registers), and the first beat offered from then on is taken.
                                  The first map is that of the first window accepted after the reset.
top ``ring_rst_n``                a word sampled on the third rising edge of ``ring_clk`` after the pin rises,
                                  or later, is served, and words sampled on the first two edges are lost
partition ``core_rst_n``          the engine's ``syn_ready`` rises 132 ``core_clk`` cycles after the input rises,
                                  and ``busy`` falls a cycle earlier
partition ``ring_rst_n``          a word sampled on the second rising edge of ``ring_clk`` after the input rises,
                                  or later, is served
================================  ============================================================================

At the top each count can grow by one cycle when the pin misses its synchronizer's setup. A core reset does not
hold up the ring, and a ring reset does not hold up the links.

Requests that meet
------------------

=============================================  =================================================================
case                                           outcome
=============================================  =================================================================
first beat while no enabled engine is free     ``syn_ready`` stays low and the beat waits on the pins
two windows ready for dispatch                 the dispatcher takes one window at a time from the single link
several engines free                           the first free, enabled engine after the last one chosen, in
                                               index order and wrapping, takes the window (engine 0 first after
                                               a core reset)
several engines with maps ready                only the engine holding the oldest window may send, and the
                                               others keep their maps behind their link stages
write to DISPATCH_MASK during a dispatch       the window keeps the engine chosen with the mask of the cycle
                                               after its first beat
DISPATCH_MASK written to 0                     no new window is accepted, and windows already in the engines
                                               finish and send their maps
two ring words for one node                    served in ring order, one a cycle, and a read after a write of the
                                               same register returns the value the write left
CONTROL write, then STATUS read of one engine  the read sees the flags clear when it enters the ring three or
                                               more ring cycles after the write
new error in the cycle a clear takes effect    the flag stays set
counter read while the counter changes         one of two consecutive values, never a mixture
ring word to a node during a core reset        served normally, and STATUS shows the reset
ring access during a ring reset                the word is lost and no response leaves the ring
read ports of one bank                         one read a cycle. In growth phases the expansion's four reads (all
                                               or none) go before the root find's read, except while fewer than
                                               four found vertices wait to issue, when the root find's read goes
                                               first. In merge phases the walk's four reads go before the union's
                                               ``x`` read and that before its ``y`` read.
write port of one bank                         one write a cycle, from the bank's lowest-numbered window entry
                                               from the first growth phase until the window has drained, from
                                               the loader in the load phase and from the streamer in the clear
                                               and pack phases
read and write of one record in one cycle      the read returns the value before the write, and the engine's
                                               forwarding window gives every read the youngest write issued
                                               up to its SRAM cycle (plan, forwarding window)
two writes to one vertex record in the window  merged into one entry, each writer's field group kept
writers short of window room                   room goes to the expansion, then the compression in growth, and to
                                               the union's two roots, then the walk step in merge, and a writer
                                               without room waits (a compression is dropped)
unions on one root                             committed in issue order, each against the root's current size,
                                               parity and boundary flag (plan, union unit)
two pushes of one vertex in a round            the second is dropped by the next-list flag
push onto a full next list                     dropped, with the overflow flag set and the next round a scan
                                               round that takes every vertex (STATUS bit 2)
list macros                                    the boundary queue reads the current list from one macro and
                                               writes the next into the other, and the streamer writes its map
                                               words before its first read, so no macro sees two requests in a
                                               cycle
=============================================  =================================================================

Scan
----

In shift mode ``scan_en`` is held at 1, every flop is a scan flop on one of the chains above, and every clock gate
is open. Chains shift on the rising edge of their own clock, and the two clocks may run in any phase. ASAP7's scan
flop (SDFH) has an inverting output, so a chain inverts its data once per flop, and ``scan_out`` gives ``scan_in``
inverted when a chain has an odd number of flops. In the RTL the scan outputs are tied low and the chains do not
yet exist, and they are stitched after synthesis. The outputs carry no meaning from the first shift cycle until
both resets have acted, and after a shift a reset of both domains must be applied, as for power-on, before
functional use.
