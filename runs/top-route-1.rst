Top clock tree and routing, first pass
======================================

The top was built on the engine views of runs/engine-route-2.rst with the flow of this commit. Its clock stage
took six attempts, all on the placed top:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
   * - one tree with the partitions' clock pins as sinks
     - the tree builder balanced the pins by the views' insertion delay; an early view (1.2 pF on ``core_clk``,
       written before the engine's tree) made it insert 2,650 delay buffers and put the top's flops at 12 ns. With
       a view written after the engine's tree, the top's flops came out at 748 ps
   * - top tree, then a second tree to the partition pins in the same session
     - ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``; the top's tree is now
       built in a session of its own (``flow/stages/cts_tree.tcl``)
   * - tree cells left outside the strip's group
     - ``[ERROR DPL-0036]``: the strip's ``INCLUSIVE`` region admits only its members, and the channels lie more
       than 120 um from the strip's west end; the fence is now removed once placement has used it
   * - split buffer placed at the first load of the clock net
     - the partitions' root buffer had been moved by the tree builder to the middle of the die, so the clock pin
       drove 260 um of wire (217 ps at the port); the split now stands in the strip beside the pin
   * - balance at SS alone
     - 3,120 hold misses at FF (-157 ps at ``u_engine0/scan_in[4]``): the partitions' side of the tree is mostly
       wire and the top's mostly buffers, so they scale apart between corners; the balance is now struck on the mean
       of the two corners' differences
   * - balance on both corners
     - the committed stage: top registers 606 ps (SS) and 353 ps (FF) against the partitions' 556 and 404

Hold repair after the tree still found 3,049 endpoints (-66.9 ps after 6,545 buffers, the limit of 25% of the
instances), all on the link stages' outputs into the partitions, and those buffers cost setup on the same paths
(-77.7 ps from ``g_link[3].u_syn_link.out_data[123]`` into ``u_engine3``). The stage now reports the hold left
over and goes on, so that the top can be routed and judged. The cause is the tree's structure: the partitions'
view asks for data 110 to 160 ps after its clock pin, while the link stages' gated branches arrive up to 110 ps
apart inside the top. Closing it needs the link stages' branches balanced to the partitions' pins, which is the
next work on the top.

Global routing
--------------

Global routing of the top after the tree (32,719 instances, 6,545 of them hold buffers in the 20 um strip) found
overflow on its first pass and was still removing it after 22 extra passes, over 25 minutes, when it was stopped
(``[INFO GRT-0102] Start extra iteration 22/100``). No congestion map was written, because the router writes it at
the end. The hold buffers on the link stages' outputs crowd the strip, where every link stage already stands, so
the next attempt starts from the tree, not from the router's settings. The clock report of the tree's database
(runs/reports/top_clocks_cts.txt) shows what to change: the partitions' clock pins arrive 258 to 375 ps from the
clock pin, against 245 ps planned, and the top's registers spread over 104 ps.
