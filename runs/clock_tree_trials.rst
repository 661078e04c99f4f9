.. ------------------------------------------------------------------------------
.. clock_tree_trials.rst    clock tree trials on the P8 placement
.. ------------------------------------------------------------------------------

==================================
Clock Tree Trials on Placement P8
==================================

1. Runs
=======

The trials took the P8 placement (RTL of commit d5f0b93) through the clock tree stage, and C4
through global routing, with eight threads. Figures are at the slow corner with placement
parasitics unless marked FF. The runs are listed below.

.. table::

   ===== ========================================================= ============================================
   Run   Tree settings and steps                                   Result
   ===== ========================================================= ============================================
   C0    stock settings (previous trial, outside the flow)         hold -128 ps on 2,247 endpoints after 6,679
                                                                   buffers, 275 ps between gated branches
   C1    BUFx12 tree, M5 wire RC, SRAM pins held out of the tree   register arrivals 306 to 424 ps (1st to
         and hung on the nearest ungated leaf net                  99th percentile 313 to 424), SRAMs 456 to
                                                                   471 ps, SRAM clock slew 154 to 504 ps
   C2    as C1, hold repair at a 20 ps margin                      13,495 hold buffers and still -73 ps when
                                                                   stopped, 11,129 endpoints under the margin
   C3    branch balance, SRAMs from the tree with delay stages,    branch means 412 to 445 ps (were 321 to
         chains restitched by clock leaf, 20 ps hold margin        426), 12,230 hold buffers, -45.6 ps left
   C4    C3 through global routing                                 no overflow (M3 at 36.6%), setup +0.09 ps
                                                                   after repair, hold repair stalled at -8.4 ps
   ===== ========================================================= ============================================

2. Cause and fix
================

The tree builder puts the 70 clock gates on a tree of their own and builds each gate's subtree
separately. Its own latency balancing inserted 31 delay buffers but left the gated branches'
mean arrivals 105 ps apart, from 321 ps (``u_gate_command`` of the APB core port) to 426 ps (the
aligner's ``u_beat_gate``). Scan chains stitched by location cross such branches at almost every
link, so most SI pins failed hold at FF.

``flow/clock_balance.tcl`` now measures each branch's mean arrival and puts ``BUFx4`` stages ahead
of every early gate. The first attempt assumed 16 ps a stage and chased a rising target, which
overshot to 460 to 505 ps; a stage measured 24 ps, and the target is now fixed at the first pass.
``flow/scan_reorder.tcl`` restitches each chain after the tree so that the flops of one leaf follow
each other (156 to 224 leaves a chain).

With the branches balanced, the same-leaf SI links still had only about 16 ps of hold slack at
FF (clock to QN 32 ps against 7 ps of hold and 8 ps of uncertainty), so the 20 ps margin gave
nearly every link a buffer. The margin is now 8 ps on top of the SDC's 8 ps of uncertainty.

The first SRAM hookup took the nearest ungated leaf net, 33 to 126 um away, and the SRAM clocks
came 90 ps after the registers with up to 504 ps of slew on the long wire. The SRAMs are now aimed
40 ps ahead of the mean register arrival from a net within 60 um, with ``BUFx4`` delay stages,
since their inputs need 50 ps of hold.

The worst endpoint left in C3 and C4 (``u_keystream.keystream_j0``, SI) sits behind a wire buffer
that the tree builder's net repair added on one long leaf net, 73 ps after its branch.

3. Not checked
==============

C1 to C4 were stopped before detailed routing, and their databases are not kept. The fast
corner figures come from separate timing sessions on the same databases.
