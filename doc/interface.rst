Warta-UFD interface
===================

Warta-UFD takes syndrome windows of a distance-11 surface code on one link, decodes each in one of eight
union-find engines, and returns the grown-edge map of every window on a second link in the order the windows
arrived. Configuration and status are reached over a register ring on its own clock. This note gives what can be
seen at the ports and registers of both levels, ``warta_ufd`` (the top) and ``ufd_engine`` (the partition). The
decoding graph, the vertex numbering and the phases of an engine are defined in the plan (doc/plan.rst).

Clocks and resets
-----------------

``core_clk`` (1.111 ns) runs the links, the dispatcher, the collector and the engines. ``ring_clk`` (10 ns) runs the
ring and its registers. The two are asynchronous. In shift mode both run at 10 ns.

At the top, ``core_rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each passes a two-flop reset
synchronizer next to its pin, so a reset is asserted two rising edges of its clock after the pin falls and released
two edges after it rises. Every register behind it is reset synchronously, so the clock must run during reset. A
reset must be held for at least 4 cycles of its clock.

At the partition, ``core_rst_n`` and ``ring_rst_n`` are synchronous active-low inputs, already synchronized by the
top. The engine registers each once at its port, so the engine enters and leaves reset one cycle after its port.

Top ports
---------

===================  =====  =========  ===========================================================
port                 dir    width      function
===================  =====  =========  ===========================================================
core_clk             in     1          core clock
core_rst_n           in     1          core domain reset, asynchronous, active low
ring_clk             in     1          ring clock
ring_rst_n           in     1          ring domain reset, asynchronous, active low
syn_valid            in     1          syndrome beat valid
syn_ready            out    1          syndrome beat accepted when high with syn_valid
syn_last             in     1          last beat of a window
syn_data             in     128        syndrome beat
edge_valid           out    1          grown-edge beat valid
edge_ready           in     1          grown-edge beat accepted when high with edge_valid
edge_last            out    1          last beat of a map
edge_data            out    128        grown-edge beat
ring_in_valid        in     1          ring word valid (ring_clk)
ring_in_data         in     32         ring word
ring_out_valid       out    1          ring word valid (ring_clk)
ring_out_data        out    32         ring word
scan_en              in     1          scan shift enable, 0 in functional mode
scan_in              in     180        scan chain inputs
scan_out             out    180        scan chain outputs
===================  =====  =========  ===========================================================

Partition ports
---------------

The partition has the same link and ring ports as the top, with synchronous resets, one extra output and 20 scan
chains.

===================  =====  =========  ===========================================================
port                 dir    width      function
===================  =====  =========  ===========================================================
core_clk             in     1          core clock
core_rst_n           in     1          core domain reset, synchronous, active low
ring_clk             in     1          ring clock
ring_rst_n           in     1          ring domain reset, synchronous, active low
syn_valid            in     1          syndrome beat valid
syn_ready            out    1          syndrome beat accepted
syn_last             in     1          last beat of a window
syn_data             in     128        syndrome beat
edge_valid           out    1          grown-edge beat valid
edge_ready           in     1          grown-edge beat accepted
edge_last            out    1          last beat of a map
edge_data            out    128        grown-edge beat
ring_in_valid        in     1          ring word valid (ring_clk)
ring_in_data         in     32         ring word
ring_out_valid       out    1          ring word valid (ring_clk)
ring_out_data        out    32         ring word
busy                 out    1          engine cannot take a new window
scan_en              in     1          scan shift enable
scan_in              in     20         scan chain inputs (0 to 18 on core_clk, 19 on ring_clk)
scan_out             out    20         scan chain outputs
===================  =====  =========  ===========================================================

``busy`` is high in reset, while the banks are cleared after reset (128 cycles), and from the first syndrome beat of
a window that the engine accepts until its last grown-edge beat has been accepted. It is registered.

At the top, ``scan_in[20e+k]`` and ``scan_out[20e+k]`` are chain ``k`` of ``u_engine<e>`` (e = 0 to 7, k = 0 to 19),
bits 160 to 178 are the top's own core_clk chains and bit 179 is its ring_clk chain. No chain holds more than 300
flops, and no chain mixes clock domains.

Links
-----

Both links use valid/ready flow control on ``core_clk``. A beat is transferred on a rising edge where valid and ready
are both high. Once valid is raised it stays high, with data and last unchanged, until the beat is transferred.
Ready may rise and fall at any time, and the sender must not wait for ready before raising valid. Every valid,
ready, last and data output is driven straight from a register.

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
124:120        in beat 0, the round count R; ignored in later beats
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

Words at or beyond ``6 R`` (in the last beat when ``R`` is odd) are sent as zero. An edge that does not exist (plan, decoding graph) always reads 0.

Order and throughput
^^^^^^^^^^^^^^^^^^^^

Maps leave in the order in which their windows' first beats were accepted. Each engine holds at most one window.
Between windows ``syn_ready`` is low while every engine that the dispatch mask enables holds a window, so the first
beat of a window is accepted only when an engine is free for it. Within a window it follows the chosen engine's
link stage. An engine is free again once its map's last beat has left the ``edge_*`` pins. An engine that finishes early holds its map until every earlier window's map has been sent.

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

A node that receives a request (bit 30 clear) with hop count 0 serves it and sends on a response with the same
write bit, hop count and register number. A read response carries the register's value. A write response carries
the data written, or zero if the register is read-only. A register number with no register reads as zero and
ignores writes. A request with a nonzero hop count is sent on with the count decreased by one, and a response is
sent on unchanged. A request for hop 9 or more therefore leaves the subsystem as a request with its count
decreased by nine, and the ring master must time out on it.

Hop counts by engine: engine 0 is 1, engine 1 is 2, engine 2 is 3, engine 3 is 4, engine 7 is 5, engine 6 is 6,
engine 5 is 7, engine 4 is 8.

Top registers (node 0)
^^^^^^^^^^^^^^^^^^^^^^

====  ==============  ======  ========  ===========================================================
reg   name            access  reset     content
====  ==============  ======  ========  ===========================================================
0     ID              RO      0x5755    identification
1     DISPATCH_MASK   RW      0x00FF    bit e enables engine e for new windows
2     STATUS          RO      -         bits 7:0 engine e holds a window, bit 8 core domain in reset
3     WINDOWS_IN      RO      0         windows accepted, modulo 2^16
4     WINDOWS_OUT     RO      0         maps sent, modulo 2^16
5     SCRATCH         RW      0         no function
====  ==============  ======  ========  ===========================================================

Engine registers (nodes 1 to 8)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====  ==============  ======  ========  ===========================================================
reg   name            access  reset     content
====  ==============  ======  ========  ===========================================================
0     ID              RO      0x5545    identification
1     STATUS          RO      -         bit 0 busy, bit 1 header error, bit 2 list overflow seen,
                                        bit 3 core domain in reset
2     WINDOWS         RO      0         maps sent, modulo 2^16
3     ROUNDS          RO      0         growth rounds run, modulo 2^16
4     EXPANSIONS      RO      0         expansions issued in growth phases, modulo 2^16
5     GROWTH_CYCLES   RO      0         core cycles spent in growth phases, modulo 2^16
6     SCRATCH         RW      0         no function
7     CONTROL         WO      -         write bit 0 = 1 to clear the header error and overflow flags
====  ==============  ======  ========  ===========================================================

The counters and flags are kept on ``core_clk`` and reach the ring domain through synchronizers (counters in Gray
code), so a read shows a value that was current at most four ring cycles earlier. After a window's last map beat has
been accepted, ``WINDOWS``, ``ROUNDS``, ``EXPANSIONS`` and ``GROWTH_CYCLES`` include that window within 2 core cycles
plus 4 ring cycles. The flag clear takes effect in the core domain within 4 core cycles of the write response. The
dispatch mask reaches the dispatcher the same way, and a window whose first beat was accepted before the change is
not affected.

``ROUNDS`` counts the growth rounds of the algorithm in the plan, so it is exact and can be checked against the
reference model. ``EXPANSIONS`` counts listed vertices taken in growth phases (a vertex taken again after a replay
is not counted twice), and ``GROWTH_CYCLES`` counts cycles with the engine in a growth phase. Their ratio is the
expansion rate that the workload reports.

Resets of one domain
--------------------

A core reset alone (``core_rst_n``) returns the dispatcher, the collector, the link stages and every engine to
idle. Windows and maps in flight are lost, and the order queue is emptied. Each engine clears its banks (128 cycles)
after the reset ends, with ``busy`` high. The top keeps ``syn_ready`` low during the reset and until every engine
has finished clearing, and ``edge_valid`` is low during the reset. The ring domain is not affected: its registers
keep their values, ring words continue to flow, and engine STATUS bit 3 and top STATUS bit 8 read 1 while the core
domain is in reset. Core-domain counters restart from zero.

A ring reset alone (``ring_rst_n``) returns the ring master, the top's register block and every engine's ring slice
to their reset values. ``ring_out_valid`` is low during the reset, and words that arrive on ``ring_in`` during the
reset or that were in the ring when it began are lost. The core domain is not affected, except that the dispatch
mask returns to 0x00FF.

In both cases the first transfer after the reset ends is accepted normally. For the syndrome link this means the
first beat offered once ``syn_ready`` has risen; for the ring, a word entering on the first ring cycle after
``ring_rst_n`` has been released at the pin and passed the synchronizer.

Requests that meet
------------------

=============================================  =================================================================
case                                           outcome
=============================================  =================================================================
two windows ready for dispatch                 the dispatcher takes one window at a time from the single link
several engines free                           the first free, enabled engine after the last one chosen, in
                                               index order, takes the window
several engines with maps ready                only the engine holding the oldest window may send
ring word to a node during a core reset        served normally; status shows the reset
ring access during a ring reset                the word is lost and no response leaves the ring
write to DISPATCH_MASK during a dispatch       the window in progress keeps its engine
read and write of one record in one cycle      the read returns the value before the write, and the engine's
                                               forwarding window gives every read the youngest write issued
                                               up to its SRAM cycle (plan, forwarding window)
two writes to one vertex record in the window  merged into one entry, each writer's field group kept
unions on one root                             committed in issue order, each against the root's current size,
                                               parity and boundary flag (plan, union unit)
two pushes of one vertex in a round            the second is dropped by the next-list flag
=============================================  =================================================================

Scan
----

In shift mode ``scan_en`` is held at 1, every flop is a scan flop on one of the chains above, and every clock gate
is open. Chains shift on the rising edge of their own clock. ASAP7's scan flop (SDFH) has an inverting output, so a
chain inverts its data once per flop, and ``scan_out`` gives ``scan_in`` inverted when a chain has an odd number of
flops. In the RTL the scan outputs are tied low and the chains do not yet exist, and they are stitched after
synthesis. After a shift a reset of both domains must be applied before functional use.
