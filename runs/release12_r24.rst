.. ------------------------------------------------------------------------------
.. release12_r24.rst    release 1.2 run R24
.. ------------------------------------------------------------------------------

=====================
Release 1.2, Run R24
=====================

1. The change
=============

Run R24 laid out release 1.2 with the mends for commands between descriptors
(``release12/commands_rtl.patch``, ``release12/README.rst`` section 8). Two faults gave wrong
ciphertext or tag bytes for legal input on R23's RTL. A command that ends without a drain (a
``SESSION_SETUP`` on a handle that is not installed, an undefined opcode) discarded the jobs
issued ahead but left the job unit's next counter past them, so the record's next carried portion
was issued counters three past its own. A command taken in the cycle in which a portion waited in
the builder's entry register found the drain complete and saved a stale hash. The patch takes the
counter back on a discard and counts the entry registers in the builder's idle term. The flow is
R23's, with no script or setting changed.

2. Run
======

R24 is ``make release12-final THREADS=12`` from a clean checkout of ``0b54251`` in
``/var/cache``, 03:38 to 06:11 UTC on 29 December (153 minutes). The main figures are listed
below.

.. table::

   ============================== =====================================================================
   Stage                          Result
   ============================== =====================================================================
   synthesis                      19,028.9 um² with SRAMs in the synthesis report (R23: 18,998.2 um²),
                                  19,229 um² as the floorplan check counts them
   placement                      setup met after the timing-driven placement (report WNS 0)
   clock tree                     repair final WNS +15.2 ps, 5,475 hold buffers (R23: 4,682)
   global route                   no overflow; setup +15.1 ps, hold +4.1 ps, 3 hold buffers, 2 SRAM
                                  inputs left below the SRAM hold margin for lack of setup slack
   detailed route                 47.1 min, 0 violations, 31.0 GB
   route ECO                      37 endpoints below the margins (setup -6.6 ps, hold +0.7 ps in the
                                  flow's extraction), 122 flavour swaps, 37 new cells, full route
                                  again with 0 violations in 42.5 min (32.4 GB); setup +10.2 ps,
                                  hold +5.2 ps
   ============================== =====================================================================

The route ECO's report gives the lines below.

.. code-block:: text

   ECO endpoints below the margins (setup 5 ps, hold 6 ps) before repair: 37
   VT pass 1: 19 endpoints below 5.0 ps at slow, 122 cells swapped
   clock leaves with a sink over 57 ps at the slow corner: 1
   port hold u_record_builder.second[35]$_DFF_P_/SI from scan_in[2]: 3.5 ps here, 4.3 ps at sign-off, 1 buffers
   clock leaves split: 1
   ECO cells: 37 new, 0 resized, 0 moved, 0 removed
   ECO detailed route: 0 violations
   worst slack max 10.2
   worst slack min 5.2

The 37 new cells are 1 clock buffer (a leaf of ``ekj0_second_clk`` with a sink 60 um from its
driver), 1 port hold buffer, 17 slew buffers and 18 hold buffers of the resizer's repair, which
ended at 6.1 ps in the flow's extraction before the full route.

3. Sign-off
===========

The views were built from R24's final database (``make release12-views``, 06:16 to 06:27 UTC)
and committed at ``35be617``. The checkout was then pulled to ``35be617``, and the whole sign-off
run (``signoff run signoff/tls_record_engine_release12.toml -j 10 --record``, 07:27 to 07:45
UTC) printed the line below. ``lock`` had nothing to compare outside the project's own folder.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Bench (12 runs), coverage (99.50% of lines, 99.33% of branches), mutants (28 of 30 and 16 of 20
caught, survivors 5, 32, 97, 98, 102 and 107), gate-level simulation of the synthesized and the
final netlist and every layout check passed. Mutant 98, which R23's run set aside, survived
because the command's analysis of it stopped undecided. The equivalence check notes that 383 of
35,303 compare points, all in the GHASH unit's ``result_value``, rest on 20,000 random cycles
rather than a proof. The figures beside R23's are listed below.

.. table::

   =========================== ======================= =======================
   Figure                      Release 1.2, R23        Release 1.2, R24
   =========================== ======================= =======================
   setup, SS                   +6.7 ps                 +10.2 ps (GHASH loop)
   hold, SS / TT / FF          +18.8 / +9.2 / +2.6 ps  +20.2 / +13.2 / +5.2 ps
   worst data slew             292.0 ps (limit 320)    287.5 ps
   worst clock pin slew, TT    52.6 ps (limit 60)      39.9 ps
   port register skew, SS      24.6 ps (limit 50)      21.3 ps
   synthesized cells           70,308                  70,373
   placed cells                78,452                  79,558
   cell area                   11,314.0 um²            11,438.3 um²
   wire length                 600,856 um              604,296 um
   power, workload, TT         77.4 mW                 77.8 mW
   static drop VDD / VSS       1.52% / 1.59%           1.57% / 2.02%
   block interval (bench)      4.000                   3.996
   router markers at sign-off  0                       0
   =========================== ======================= =======================

The block-interval figure now counts from the beat that completes each record's first block
(specification, section 7), so the two are not measured alike. The setup path runs from
``u_ghash_unit.y_select[1]`` to ``y_value[124]``, the GHASH digit loop. The worst hold at FF,
+5.2 ps, runs from ``u_context_controller.u_keystream.keystream_block[53]`` to
``u_record_builder.ekj0[53]``. The worst drop of both rails is at the clock buffer of
``g_aes[1].u_aes_core.middle_clk``, near the middle of the die.

4. Own checks
=============

The project's own checks ran on R24's final database (``make release12-checks``, 07:28 to 07:47
UTC) and passed, with the utilization open. Their results are listed below.

.. table::

   ===================== ==========================================================================
   Check                 Result
   ===================== ==========================================================================
   scan shift            pass, all nine chains (8 ``clk`` chains of 1,382 or 1,383 flops and 352
                         on ``apb_pclk``)
   four-state reset      pass
   SLVT share            pass, 4.30% (3,420 cells; limit 28%)
   floorplan check       open: every item passes but the starting utilization, 53.9% against
                         52% +- 1 (19,229 um² synthesized with SRAMs over release 1.1's core of
                         35,673 um²), listed in ``signoff/pending``
   clock report          ``clk`` at SS 382.3 / 432.7 / 490.3 ps (min / mean / max), skew 107.9 ps,
                         99th percentile 479.1 ps; at FF 233.4 / 265.5 / 305.3 ps, skew 71.9 ps
   views check           pass in both modes, every port within 0.1 ps (limit 5 ps)
   ===================== ==========================================================================

5. Release run
==============

The release run on commit ``7a188e8`` (``signoff run signoff/tls_record_engine_release12.toml
--release -j 6``), from a checkout beside the specification's lock whose build folder was R24's,
07:50 to 08:16 UTC, printed the line below, and release 1.2 is that commit. Its ``lock`` check
compared the project with the lock, and its ``record`` check compared the figures with
``runs/signoff.csv``. Its mutants left the same six survivors.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 30 passed; not applicable: frozen, antenna, levels, faults

6. Open
=======

The starting utilization stays open, because release 1.2 keeps release 1.1's core. The worst
hold inside the block, +5.2 ps at FF, is met but below the route ECO's 6 ps margin for flat timing
at a top. The ``VSS`` drop rose from 1.59% to 2.02% with its worst point moved to the AES cores'
clock buffers, and was not traced further. The clock skew at SS fell from 119.2 ps to 107.9 ps,
and neither figure was traced.
