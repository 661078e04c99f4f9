.. ------------------------------------------------------------------------------
.. release12_r23.rst    release 1.2 run R23
.. ------------------------------------------------------------------------------

=====================
Release 1.2, Run R23
=====================

1. The change
=============

Run R23 laid out release 1.2 with all of its patches, the planner's look-ahead
(``release12/planner_rtl.patch``) and the keystream jobs issued ahead
(``release12/keystream_rtl.patch``) included. Run R22, the signed-off layout before it, was made
without those two. The flow is R22's, with no script or setting changed.

2. Run
======

R23 is ``make release12-final THREADS=12`` from a clean checkout of ``3be56df`` in
``/var/cache``, 21:19 to 23:51 UTC on 28 December (152 minutes). Its placed database was equal, byte
for byte, to that of a trial of the same sources at the same thread count, and its global route
gave the trial's figures. The main
figures are listed below.

.. table::

   ============================== =====================================================================
   Stage                          Result
   ============================== =====================================================================
   synthesis                      19,198 um² with SRAMs as the floorplan check counts them
   placement                      setup +33.2 ps (placement check)
   clock tree                     repair WNS +2.7 ps, 4,682 hold buffers
   global route                   no overflow; setup +15.4 ps, 556 hold buffers, 26 SRAM inputs
                                  left below the SRAM hold margin for lack of setup slack
   detailed route                 47.6 min, 0 violations, 30.8 GB
   route ECO                      12 endpoints below the margins (setup -3.1 ps, hold +2.5 ps in the
                                  flow's extraction), 26 flavour swaps, 23 new cells, full route
                                  again with 0 violations; setup +6.7 ps, hold +2.6 ps
   ============================== =====================================================================

The 26 SRAM inputs are bank 4's write-data pins. Their select, ``setup_write``, is decoded from
``command_state`` and reaches all 128 bits through a buffer tree, so their setup slack at SS was
33 to 60 ps after global routing, below the 60 ps that a delay buffer needs. Their short paths
come from the planner's layout registers through two gates and a buffer, with at least 12.1 ps
of hold. After extraction the worst kept 14.5 ps of hold at FF and 69 ps of setup at SS, so no
buffer was needed (``release12/README.rst``, section 7).

The route ECO's report gives the lines below.

.. code-block:: text

   VT pass 1: 2 endpoints below 5.0 ps at slow, 26 cells swapped
   clock leaves with a sink over 57 ps at the slow corner: 3
   port budget reference u_ghash_unit.result_value[127]$_DFF_P_/CLK (clk): +2.0 ps against the mean at the fast corner
   port hold u_ghash_unit.g_operand[3].operand_copy[37]$_DFF_P_/SI from scan_in[6]: 4.5 ps here, 2.5 ps at sign-off, 1 buffers
   clock leaves split: 3
   port hold buffers inserted: 1
   ECO cells: 23 new, 0 resized, 0 moved, 0 removed
   ECO detailed route: 0 violations
   worst slack max 6.7
   worst slack min 2.6

The 23 new cells are 3 clock buffers (leaves of ``ekj0_clk``, ``next_clk`` and ``apb_pclk`` at
62.7 to 84.9 ps at SS), 1 port hold buffer, 11 slew buffers and 8 hold buffers of the resizer's
repair. The ECO took 55.5 minutes and 33.1 GB at 12 threads. The resizer's hold repair lifted
eight of its ten hold endpoints to 11 ps or more at FF, but ``ekj0_second[53]`` and
``ekj0_second[50]`` stayed at 3.9 and 4.1 ps, and the full route moved other paths of the same register pair to 2.6
ps, below the ECO's 6 ps margin.

3. Sign-off
===========

The views were built from R23's final database (``make release12-views``, 23:52 to 00:19 UTC)
and committed at ``1ade83b``. The checkout was then pulled to ``1ade83b``, and the whole sign-off
run (``signoff run signoff/tls_record_engine_release12.toml -j 10 --record``, 00:19 to 00:38
UTC) printed the line below. ``lock`` had nothing to compare outside the project's own folder.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Bench (12 runs), coverage (99.50% of lines, 99.32% of branches), mutants (28 of 30 and 16 of 20
caught, survivors 5, 32, 97, 102, 107 and 112), gate-level simulation of the synthesized and the
final netlist and every layout check passed. The equivalence check proved every output,
register, clock, reset and macro input equal to the synthesized netlist, and notes that 384 of
35,303 compare points, all in the GHASH unit's ``result_value``, rest on 20,000 random cycles
rather than a proof. The figures beside R22's are listed below.

.. table::

   =========================== ======================= =======================
   Figure                      Release 1.2, R22        Release 1.2, R23
   =========================== ======================= =======================
   setup, SS                   +7.2 ps                 +6.7 ps (GHASH loop)
   hold, SS / TT / FF          +21.2 / +12.4 / +5.2 ps +18.8 / +9.2 / +2.6 ps
   hold from input ports, FF   6 ps or more            +9.7 ps
   worst data slew             293.1 ps (limit 320)    292.0 ps
   worst clock pin slew, TT    52.4 ps                 52.6 ps (limit 60)
   port register skew, SS      40.0 ps (limit 50)      24.6 ps
   synthesized cells           69,132                  70,308
   placed cells                78,249                  78,452
   cell area                   11,289.9 um²            11,314.0 um²
   wire length                 600,327 um              600,856 um
   power, workload, TT         76.6 mW                 77.4 mW
   static drop VDD / VSS       1.50% / 2.14%           1.52% / 1.59%
   router markers at sign-off  0                       0
   =========================== ======================= =======================

The setup path runs from ``u_ghash_unit.y_select[1]`` to ``y_value[97]``, the GHASH digit loop.
The worst hold at FF, +2.6 ps, runs from ``u_record_builder.ekj0_second[75]`` to ``ekj0[75]``,
a register-to-register transfer of the second E(K, J0) register. The worst drop of both rails is
at ``sram_clock_buffer_6``, on the north edge.

4. Own checks
=============

The project's own checks ran on R23's final database (``make release12-checks``, 00:19 to 00:36
UTC) and passed, with exit status 0. Their results are listed below.

.. table::

   ===================== ==========================================================================
   Check                 Result
   ===================== ==========================================================================
   scan shift            pass, all nine chains (8 ``clk`` chains of 1,382 or 1,383 flops and 352
                         on ``apb_pclk``)
   four-state reset      pass
   SLVT share            pass, 3.98% (3,122 of 78,452 cells; limit 28%)
   floorplan check       open: every item passes but the starting utilization, 53.8% against
                         52% +- 1 (19,198 um² synthesized with SRAMs over release 1.1's core of
                         35,673 um²), listed in ``signoff/pending``
   clock report          ``clk`` at SS 362.8 / 414.9 / 482.0 ps (min / mean / max), skew 119.2 ps,
                         99th percentile 451.4 ps; at FF 221.9 / 255.0 / 302.3 ps, skew 80.4 ps
   views check           pass in both modes, every port within 0.1 ps (limit 5 ps)
   ===================== ==========================================================================

5. Release run
==============

The release run on commit ``55a27cb`` (``signoff run signoff/tls_record_engine_release12.toml
--release -j 10``), from a checkout beside the specification's lock whose build folder was
R23's, 00:42 to 01:02 UTC, printed the line below. The same run on ``6a6205c``, which adds the
documents, printed the same line (01:09 to 01:29 UTC), and release 1.2 is that commit. Its ``lock`` check compared the project with the
lock, and its ``record`` check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 30 passed; not applicable: frozen, antenna, levels, faults

6. Open
=======

The starting utilization stays open, because release 1.2 keeps release 1.1's core: a core at
52% would need a die of about 38,500 um², over the specification's 37,600 um². The worst hold
inside the block, +2.6 ps at FF, is met but below the route ECO's 6 ps margin, which allows for
hold reading 4 to 6 ps worse inside a block in flat timing of a top than in the block alone. The
clock skew at SS rose from 101.2 ps in R22 to 119.2 ps, with the latest sink
(``u_keystream.keystream_j0``) at 482.0 ps, and was not traced.
