.. ------------------------------------------------------------------------------
.. clock_gates_trial.rst    clock gates cloned or moved, tree stage trial
.. ------------------------------------------------------------------------------

===================================
Clock Gate Clones at the Tree Stage
===================================

1. Trial
========

The ``clk`` tree of run R12 (commit b36c73b) has 70 ``ICGx1`` clock gates, one for each enable, and
some of them drive registers spread over half of the 235 x 158 um die. The tree builder puts the
gates on a tree of their own, builds a subtree below each gate and then pads the ungated register
tree with ``BUFx24`` delay buffers until both sides arrive together. The trial asked whether one
gate per cluster of sinks, or gates moved towards the root, shortens that insertion delay and the
padding, and what it does to skew, clock power and slack.

Each run took R12's placed database through the ORFS tree step alone (``do-cts``) with the flow of
commit 62c3a3f and three threads. The pre-tree step is ``flow/clock_gates.tcl``, sourced only when
``CLOCK_GATE_CLONES`` is set. With ``1`` it splits the sinks of every gate wider than
``CLOCK_GATE_DIAMETER`` at the median of the longer side until each cluster fits (16 sinks at
least), gives every cluster but the first a copy of the gate on the same ``CLK``, ``ENA`` and ``SE``
nets, places each gate at the centre of its cluster and legalises. The runs are listed below.

.. table::

   ===== ==================================== ====== ======== ======== ========
   Run   Pre-tree step                        Gates  Delay    Balance  Hold
                                                     buffers  buffers  buffers
   ===== ==================================== ====== ======== ======== ========
   G0    none (the flow's default)            70     20       118      4,315
   G1    clones, 60 um (38 gates cloned)      144    40       197      3,536
   G4    clones, 100 um (5 gates cloned)      78     31       120      4,844
   G2    gates at the centre of their sinks   70     19       102      4,202
   G3    gates at the centre of the core      70     19       102      4,202
   ===== ==================================== ====== ======== ======== ========

Delay buffers are the tree builder's own (``CTS-0037``), balance buffers the ``BUFx4`` stages of
``flow/clock_balance.tcl`` and hold buffers those of the repair after the tree (``RSZ-0032``), all
from the step's log. The centre of the core is where the tree builder puts the root of ``clk`` on
this floorplan. G0 wrote a ``4_1_cts.odb`` equal to R12's (same SHA-1), so R12's tree stage is G0.
Every run was repeated with the same SHA-1.

2. Figures
==========

``scripts/clock_tree_figures.tcl`` measured each ``4_1_cts.odb`` once per corner, with placement
parasitics and M5 clock wires as in the flow, the project's SDC read as the tree stage reads it (5%
derates, port delays from the mean register arrival) and propagated clocks. Insertion is the late
arrival at the 10,487 register clock pins of ``clk``, without the SRAMs and the gates. The gate
tree's leaf is the net ahead of a gate's balance stages. Power is ``report_power`` at TT with the
default activity, and its clock group holds the tree buffers, the gates and the tree builder's dummy
loads. The figures are compared below, at SS unless marked.

.. table::

   ==================================== ========= ========= ========= =========
   Figure                               G0 (R12)  G1        G4        G2, G3
   ==================================== ========= ========= ========= =========
   insertion mean (ps)                  410.0     409.3     398.9     406.7
   insertion max (ps)                   457.7     457.8     453.7     492.3
   skew, max - min (ps)                 83.4      72.2      101.4     114.4
   skew, 1st to 99th percentile (ps)    54.4      40.4      54.5      64.6
   skew, 1st to 99th pct., FF (ps)      38.2      25.7      34.9      40.0
   late - early arrival, mean (ps)      54.5      54.1      53.8      54.9
   gate tree leaf arrival, mean (ps)    237.7     263.7     235.2     243.0
   gate ``CLK`` arrival, mean (ps)      286.6     303.7     280.6     286.0
   gate ``CLK`` to registers, max (ps)  174.4     139.5     158.4     172.0
   clock buffers (``BUF*``)             1,702     1,695     1,697     1,686
   ``BUFx24``, whole tree               629       1,043     748       640
   ``BUFx24``, register tree            27        31        26        26
   delay buffers on one path, max       4         4         4         4
   dummy loads                          989       796       880       966
   clock power, TT (mW)                 10.49     11.67     10.66     10.25
   total power, TT (mW)                 301.6     297.0     293.8     292.1
   setup WNS (ps)                       +16.0     +16.0     +16.8     +15.9
   hold WNS, FF (ps)                    +11.2     +11.4     +11.7     +11.4
   standard cells                       71,605    70,740    72,039    71,458
   cell area (um²)                      10,502    10,529    10,558    10,493
   ==================================== ========= ========= ========= =========

3. Cause
========

Gates cannot be moved ahead of this tree builder. Before it builds, it moves every gate to the
centre of the bounding box of its sinks, and it would clone a gate whose output net has a Steiner
edge longer than its maximum wire length, which no gate here has. G2 and G3 left the gates in
different places and ended with the same tree figures, so they differ from G0 only through the
hook's legalisation (175 um of cell moves in all in G2, 289 um in G3). That small change alone moved
the mean insertion by 3 ps, the latest register by 35 ps and the hold repair by 113 buffers, and a
difference of that size between two runs is not a result.

Most of the insertion delay lies ahead of the gates. In G0 the gate tree reaches its leaves at 238
ps on average (173 to 296 ps), the balance stages bring the gates' clock pins to 287 ps, and the
gates with their subtrees add 96 to 174 ps. The leaves are late because the tree builder clusters
the gates in fours within 176 um, and the mean sink wire of that tree was 204 um in R12's log.
Clones shorten the subtrees (at most 140 ps in G1), but they double the gate tree's sinks, whose
leaves then arrive 26 ps later, and the register tree is padded to the later side with 40 delay
buffers instead of 20. The mean insertion and its derate therefore stay where they were in G1. G4's
mean is 11 ps earlier, more than the 3 ps of G2, with 11 more delay buffers.

The even subtrees of G1 narrow the spread of register arrivals (1st to 99th percentile 54 to 40 ps
at SS, 38 to 26 ps at FF), and the hold repair needed 779 fewer buffers. The 74 copies, 79 more
balance stages and 414 more ``BUFx24`` in the tree raise the clock power by 11% at TT and outweigh
the hold buffers saved in cell area. Setup and hold slack end where the repair's margins put them in
every run.

4. Conclusion
=============

Neither cloning nor moving the gates is worth adopting. The aim was a shorter insertion delay and
fewer delay buffers, so that the 5% derate costs less, and no run reached it. G1's narrower skew and
smaller hold repair exceed the spread of G2 but cost 1.2 mW of clock power and 27 um² of area, and
G4 gives 11 ps of insertion for 529 more hold buffers. The gate tree itself is the larger lever. A
trial of the tree builder's clustering of the gates (``-macro_clustering_size``,
``-macro_clustering_max_diameter``) would address it, and was not run.

5. Not measured
===============

No run went on to global or detailed routing, so no figure comes from routed wires or extraction,
and none was signed off. All figures use placement parasitics. The power uses the default switching
activity, not a simulation, and its total moves by 9.5 mW between G0 and G2 for no design reason.
Each setting ran on one placement only. The enable paths of the copies were timed only as part of
the setup WNS, and the netlist with copies was not compared with R12's by an equivalence check.
