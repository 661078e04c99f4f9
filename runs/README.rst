.. ------------------------------------------------------------------------------
.. README.rst    implementation runs of the record engine
.. ------------------------------------------------------------------------------

===================
Implementation Runs
===================

1. Runs
=======

Every run used the flow in ``flow/`` on the ASAP7 PDK with eight threads. Slack is the worst
setup slack of the functional mode at the slow corner after detailed placement, with ideal
clocks, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty, as
``scripts/check_placed_design.tcl`` reports it. Cells are placed standard cells without tap
cells. The runs are listed below.

.. table::

   ===== ====================== ============================================== ======== ========= ============ ===============================
   Run   Stages                 Change                                         Cells    Slack     Time         Record
   ===== ====================== ============================================== ======== ========= ============ ===============================
   S1    synthesis, flat and    first synthesis of the complete RTL,           65,641   n/a       2 min 9 s    ``synthesis_first.rst``
         hierarchical           ``AES_CORES`` = 3                              (synth)
   P2    floorplan to           functional SDC in the flow, ``scan_en`` held   65,536   -1,566 ps 11 min 56 s  ``placement_scan_enable.rst``
         placement              at 0
   P3    synthesis to           flow SDC with ``scan_en`` free                 64,119   +45.6 ps  13 min 46 s  ``placement_scan_enable.rst``
         placement
   P4    synthesis to           as P3, by ``make place`` in ``build/flow``     64,119   +45.6 ps  13 min 8 s   this table
         placement
   P5    synthesis to           as P3 with ``ABC_AREA`` = 1                    63,124   +18.4 ps  8 min 46 s   ``synthesis_first.rst``
         placement
   P6    synthesis to           RTL with ``AES_CORES`` = 2 for a while         57,049   +51.9 ps  about 12 min this table
         placement
   P7    synthesis to           RTL of commit d5f0b93 (``AES_CORES`` = 3),     63,389   +48.4 ps  14 min 43 s  this table
         placement              ``scan_en`` multicycle in the flow SDC
   P8    synthesis to           as P7, the ``scan_en`` multicycle counted on   63,414   +39.3 ps  16 min 14 s  ``placement_scan_enable.rst``
         placement              ``clk`` (``-start``)
   ===== ====================== ============================================== ======== ========= ============ ===============================

The stage reached and the figures that the runs give for sign-off are listed below. WNS and TNS
are the functional setup figures at the slow corner with ideal clocks. Hold needs the clock
tree, and overflow and DRC need routing, so no placement run gives them; "n/a" marks such a
figure. Trial T1 gives the flow's own figures at global route with estimated wires, before its
hold step after global routing, which then brought every endpoint to +12 ps or more. The rows
R7 to R9 give the sign-off figures of the routed design with propagated clocks
and extracted parasitics, its worst hold slack over all corners, the router markers that
sign-off judges (R8's came from wires that its ECO's extraction had rewritten), and the cell area
with hold and tree buffers. R15's and R16's DRC figure is the routing check's markers and the layout deck's judged markers
together (R15: 303 and 68; R16: 48 and 15). R18's DRC figure is its detailed router's count when it was stopped. R20's DRC figure is the routing check's one marker, and its area and R21's to R24's are sign-off's cell area. R21's to R24's WNS and hold are sign-off's worst setup and hold slack over all corners and both modes. ``signoff.csv`` is written by the sign-off command
(``--record``) and holds R13's main figures, since R15 and R16 failed sign-off, and the last release 1.2 run's under the name of release 1.2's configuration. Area is the placed standard-cell area without taps, next to 9,831 um² of SRAM in a core
of 35,561 um².

.. table::

   ===== ================ ========== ========= ====== ========================= ====== ===========
   Run   Stage reached    WNS        TNS       Hold   Overflow                  DRC    Area (um²)
   ===== ================ ========== ========= ====== ========================= ====== ===========
   S1    synthesis        n/a        n/a       n/a    n/a                       n/a    8,607 synth
   P2    placement        -1,566 ps  not kept  n/a    n/a                       n/a    not kept
   P3    placement        +45.6 ps   0         n/a    n/a                       n/a    not kept
   P4    placement        +45.6 ps   0         n/a    0 (global route trial)    n/a    not kept
   P5    placement        +18.4 ps   0         n/a    n/a                       n/a    not kept
   P6    placement        +51.9 ps   0         n/a    n/a                       n/a    not kept
   P7    placement        +48.4 ps   0         n/a    n/a                       n/a    9,458
   P8    placement        +39.3 ps   0         n/a    n/a                       n/a    9,460
   R7    GDS (sign-off)   -12.7 ps   -90 ps    -7 ps  0                         0      10,476
   R8    GDS (sign-off)   +8.3 ps    0         -8 ps  0                         31,468 10,498
   R9    GDS (sign-off)   +8.3 ps    0         -8 ps  0                         0      10,498
   T1    global route     +14.7 ps   0         -4 ps  0                         n/a    10,692
   R11   GDS (sign-off)   +6.0 ps    0         -3 ps  0                         0      10,588
   R12   GDS (sign-off)   +11.4 ps   0         +4 ps  0                         0      10,634
   R13   GDS (sign-off)   +7.4 ps    0         +7 ps  0                         0      10,636
   R15   GDS (sign-off)   +11.4 ps   0         +6 ps  0                         371    10,636
   R16   GDS (sign-off)   +11.3 ps   0         +6 ps  0                         63     10,636
   R17   GDS (sign-off)   +7.4 ps    0         +7 ps  0                         0      10,636
   R18   detailed route   n/a        n/a       n/a    0                         855    n/a
   R19   GDS (sign-off)   -87.1 ps   -167 ps   -6 ps  0                         0      10,842
   R20   GDS (sign-off)   +8.0 ps    0         +5 ps  0                         1      11,054
   R21   GDS (sign-off)   +10.9 ps   0         -6 ps  0                         0      11,281
   R22   GDS (sign-off)   +7.2 ps    0         +5 ps  0                         0      11,290
   R23   GDS (sign-off)   +6.7 ps    0         +3 ps  0                         0      11,314
   R24   GDS (sign-off)   +10.2 ps   0         +5 ps  0                         0      11,438
   ===== ================ ========== ========= ====== ========================= ====== ===========

P4 reproduced P3 bit for bit, with equal database checksums from the floorplan on. Global
routing of P4, tried once outside the flow, ended with no overflow on M1 to M7 (19.6% of the
resources used), so the channel mouths between the SRAMs got no placement blockages.

2. Runs to GDS
==============

The runs below took the complete flow from synthesis, or from the clock tree of an earlier run,
towards the GDS. Trials C1 to C4 of the clock tree on the P8 placement are recorded in
``clock_tree_trials.rst``. The runs are listed below.

.. table::

   ===== ============================ ================================================ ===============================
   Run   Stages                       Change and result                                Record
   ===== ============================ ================================================ ===============================
   R4    synthesis to placement       RTL with synchronous reset assertion; the        this table
                                      placed-design check failed on 2 unconstrained
                                      endpoints (the D inputs of the reset
                                      synchronizers' first flops), so the run stopped
   R5    synthesis to global routing  reset inputs with an arrival for their 1 ns      ``routed_r6.rst``
                                      bound; placement check passed, but the flow
                                      timed ``test_mode`` into every reset and its
                                      repair stalled at -62.7 ps; stopped
   R5b   global to detailed routing   R5's clock tree routed with no repair at global  ``routed_r6.rst``
                                      routing; 22,949 violations after the first
                                      router pass; stopped for memory (25 GB) when
                                      R6 reached detailed routing beside it
   R6    synthesis to GDS             ``test_mode`` multicycle in the flow SDC; RTL    ``routed_r6.rst``
                                      frozen at 569eae9; routed with 0 violations, but
                                      decap fillers placed after routing shorted
                                      wires
   R7    filler, final report, GDS    fillers without decap cells on R6's routed       ``routed_r6.rst``
                                      database; whole sign-off run: open only in
                                      slack (setup -12.7 ps, hold -7.3 ps),
                                      electrical and clocks
   E1-E8 route ECO trials on R7, R8   repair by flavour swaps kept, repair with new    ``route_eco_trials.rst``
         and R9                       cells not yet usable (E8: DRT-1231 after
                                      23 min)
   R8    clean checkout to GDS        ``make signoff`` from a clean checkout with      ``routed_r8.rst``
                                      setup and slew margins and the route ECO;
                                      setup met, but the ECO's extraction rewrote
                                      the wires: SIGNOFF FAIL (routing, drc, lvs)
   R9    ECO to GDS on R8's route     ECO extracting in its own process: SIGNOFF       ``routed_r8.rst``
                                      OPEN, 25 passed; hold, slew and one clock pin
                                      open
   R10   clean checkout, stopped      ``make signoff`` from a clean checkout of R9's   ``routed_r8.rst``
                                      commit; stopped during the detailed route, no
                                      figures
   I1    IR analysis of R9's final    the flow's 26% drop against sign-off's 1.59%     ``ir_trace.rst``
         database                     comes from its vectorless power, not the grid
   T1    placement to global          the fixes of R9's hold, slew and clock slew      ``closure_r11.rst``
         route, trial                 misses at their causes, judged at global
                                      route
   R11   clean checkout to GDS        ``make signoff`` of 6398aa3 with the fixes of    ``closure_r11.rst``
                                      T1: slew met; SIGNOFF FAIL on a stale pending
                                      row, one SRAM hold miss (-2.6 ps at FF) and one
                                      clock leaf (70 ps at TT) open
   R12   clean checkout to GDS        ``make signoff`` of b36c73b with leaf buffers    ``closure_r11.rst``
                                      at their sinks and the SRAM inputs' hold
                                      margin: SIGNOFF PASS, own checks pass
   REL   release run on R12's         ``signoff run --release`` on 627d568 (R12's      ``closure_r11.rst``
         build                        flow with its views committed): SIGNOFF PASS,
                                      30 passed
   E9    route ECO trial on R12's     repair with new cells (11 buffers), every net    ``route_eco_trials.rst``
         routed database              routed again from the kept global routes: 0
                                      violations in 49 min, setup +7.4 ps and hold
                                      +6.7 ps in the flow's extraction
   G0-G4 tree stage of R12's          clock gates cloned per sink cluster or moved     ``clock_gates_trial.rst``
         placement, trial, three      before the tree (``CLOCK_GATE_CLONES``, off by
         threads                      default). Clones at 60 um gave a mean insertion
                                      of 409.3 ps at SS against 410.0, 40 delay
                                      buffers against 20, 11% more clock power at TT
                                      and 779 fewer hold buffers. Not adopted
   R13   clean checkout to GDS        ``make signoff`` of bc7bad1 with the route ECO's  ``closure_r13.rst``
                                      repair with new cells (11 buffers, every net
                                      routed again): SIGNOFF PASS, own checks pass;
                                      equal to R12 up to the detailed route
   REL2  release run on R13's         ``signoff run --release`` on 25e0969 (R13's      ``closure_r13.rst``
         build                        views committed, comparison restored):
                                      SIGNOFF PASS, 30 passed
   E10   route ECO trial on R13's     changed nets and 997 neighbours routed beside    ``route_eco_trials.rst``
         routed database              the old wires, wires of the net named in a
                                      DRT-1231 removed and the route run again:
                                      three attempts stopped with DRT-1231 on
                                      untouched flops after 26 to 33 min each;
                                      stopped at 1 h 31 min
   V1    hand-off views of R9         ``make views`` on R9's database; the Liberty     ``views_r9.rst``
                                      views time every port within 0.2 ps of the flat
                                      design at SS and FF
   R15   clean checkout to GDS        ``make signoff`` of d9c0757, route ECO with the   ``closure_r15.rst``
                                      scratch route of the changed nets (trial E11):
                                      126 nets routed in 502 s, the rest kept; SIGNOFF
                                      FAIL (routing, drc, lvs) on patches copied as
                                      empty rectangles
   R16   route ECO to GDS in R15's    ``make signoff`` of 265a2ed, patches copied:      ``closure_r15.rst``
         build folder                 SIGNOFF FAIL (routing, drc) on 48 corner-spacing
                                      markers next to the new wires; the full route
                                      stays the default
   R17   route ECO to GDS in R15's    ``make signoff`` of a82d875: release 1.1 rebuilt  ``eco1_r18.rst``
         build folder                 as the start of ECO 1 (stages to the detailed
                                      route from R15's clean checkout, equal content
                                      stamps); SIGNOFF PASS, 29 passed, own checks
                                      pass; R13's figures
   R18   functional ECO 1 on R17's    ``make eco1-signoff`` of c1ddeab: 1,287 cells     ``eco1_r18.rst``
         final database               added, 13 swept; the detailed route stopped in
                                      its ninth pass with 855 violations, all where
                                      the unpadded new cells filled a bin to 98%
   R19   functional ECO 1 on R17's    ``make eco1-signoff`` of a08f3dc, new cells       ``eco1_r18.rst``
         final database               legalized with 8 sites of padding: route
                                      clean; SIGNOFF FAIL (setup -87.1 ps on the
                                      flags' read path, hold -5.8 ps, 40 slew pins,
                                      one resized cell moved, 384 GHASH registers
                                      undecided in equiv); own checks pass
   R20   release 1.2, clean checkout  ``make release12-final`` of 1e47198, the patched  ``release12_r20.rst``
         to GDS                       sources in release 1.1's die: route clean;
                                      SIGNOFF FAIL, 26 passed, one corner-spacing
                                      marker (routing) and one clock pin at 73.9 ps
                                      (clocks); utilization 53.1% listed
   R21   release 1.2, clean checkout  ``make release12-final`` of 0b7e578 with the     ``release12_r22.rst``
         to GDS                       mend for runs of one-beat segments and an 80 um
                                      leaf reach: route clean; SIGNOFF FAIL, 26
                                      passed, hold -6.4 ps at FF on 35 input
                                      endpoints (slack) and 6 clock pins at 61.9 ps
                                      (clocks)
   R22   route ECO to GDS in R21's    ``make release12-final`` of cb9d186: hold        ``release12_r22.rst``
         checkout                     buffers on input endpoints by the reference
                                      register's lateness at FF, slow leaves split;
                                      SIGNOFF PASS, 28 passed; own checks pass,
                                      utilization 53.5% listed
   REL3  release run on R22's         ``signoff run --release`` on 3434c95 (R22's      ``release12_r22.rst``
         build                        views committed): SIGNOFF PASS, 30 passed
   R23   release 1.2, clean checkout  ``make release12-final`` of 3be56df with the     ``release12_r23.rst``
         to GDS                       planner's look-ahead and the jobs ahead: route
                                      clean; SIGNOFF PASS, 28 passed; own checks
                                      pass, utilization 53.8% listed
   REL4  release run on R23's         ``signoff run --release`` on 55a27cb (R23's      ``release12_r23.rst``
         build                        views committed): SIGNOFF PASS, 30 passed
   REL5  release run on R23's         ``signoff run --release`` on 6a6205c (release     ``release12_r23.rst``
         build                        1.2): SIGNOFF PASS, 30 passed
   R24   release 1.2, clean checkout  ``make release12-final`` of 0b54251 with the     ``release12_r24.rst``
         to GDS                       mends for commands between descriptors: route
                                      clean; SIGNOFF PASS, 28 passed; own checks
                                      pass, utilization 53.9% listed
   REL6  release run on R24's         ``signoff run --release`` on 7a188e8 (release     ``release12_r24.rst``
         build                        1.2): SIGNOFF PASS, 30 passed
   ===== ============================ ================================================ ===============================

3. Run P8
=========

P8 is the last run and the state of ``build/flow``, on the RTL of commit d5f0b93. Its check
passed every item, and the early sign-off run (``make early``) passed lock, placement,
constrained, exceptions and sdc. The stage times are given below. The machine was shared,
and P7 took 14 min 43 s for the same work.

.. table::

   ====================== ===========
   Stage                  Time
   ====================== ===========
   synthesis              2 min 21 s
   floorplan and scan     1 min 32 s
   global placement       7 min 45 s
   resizing               2 min 8 s
   detailed placement     2 min 14 s
   placement check        1 min 32 s
   early sign-off         1 min 0 s
   ====================== ===========

The worst functional paths are listed below. They all meet the 1 ns clock before the tree.

.. table::

   ========== ================================================== ===========================================
   Slack      Startpoint                                         Endpoint
   ========== ================================================== ===========================================
   +39.3 ps   ``u_ghash_unit.y_select[2]``                       ``u_ghash_unit.y_value[31]``
   +41.9 ps   ``u_ghash_unit.y_select[2]``                       ``u_ghash_unit.y_value[25]``
   +44.8 ps   ``u_ghash_unit.y_select[2]``                       ``u_ghash_unit.y_value[26]``
   +331 ps    ``u_apb_registers.u_core_port.counter_hold[32]``   ``u_apb_registers.irq`` (1 ns bound)
   ========== ================================================== ===========================================

In P7 the worst path ran from ``u_ghash_unit.digit_select[3]`` to ``y_value[114]`` (+48.4 ps),
through two buffer pairs and a chain of eight XNOR gates, 893 ps of the 942 ps available, and
the record builder's ``input_last`` to ``group_data`` came next (+53.2 ps). Both runs start from
the same netlist, and the changed ``scan_en`` constraint steers the timing-driven steps
differently. The synthesized netlist holds 64,830 cells (18,341 um² with SRAMs, 8.4% SLVT), and
the placed one 10,817 scan flops in chains of 1,308 to 1,309 flops on ``clk`` and one of 352 on
``apb_pclk``.
