.. ------------------------------------------------------------------------------
.. release12_r20.rst    release 1.2 laid out anew, run R20
.. ------------------------------------------------------------------------------

===================================
Release 1.2 Laid Out Anew, Run R20
===================================

1. The change
=============

Release 1.2 is release 1.1 with the key-installed flags of ``eco/`` and four mends of the record
builder (``release12/README.rst``). Tests at the ports of the RTL as it stood, release 1.1 with
ECO 1's patch, found that a command hung after a short piece whose next beat the engine had
already taken, that a short same-session segment inside a record added up to 5 cycles to the
record, that back-to-back one-beat records left gaps of up to 19 cycles where 10 or 11 are
reachable, and that the byte count of a ``pay_tlast`` beat was read lane by lane. The mends
change the builder's control and its lane masks as well as its keystream registers, so release
1.2 is laid out anew, not inserted into release 1.1's database. The flow is release 1.1's, run
in ``build/flow_release12`` on the patched copy, with release 1.1's die and core given in place
of the utilization (specification, section 11.3).

2. Run
======

R20 is ``make release12-final THREADS=12`` from a clean checkout of ``1e47198`` in
``/var/cache``, started at 01:01 UTC on 28 December. The checkout was pulled during the run to
``37bc9c7``, ``7dfdfe1`` and ``731030d``, which change no input of the flow's stages (new make
targets, the bench patch, documents and the placement check's list of open items). The views,
the sign-off run with ``--record`` and the project's own checks followed in the same checkout
(``make release12-views``, ``signoff run signoff/tls_record_engine_release12.toml --record``,
``make release12-checks``), since the views were not committed before the run.

The stages took the times below at 12 threads.

.. table::

   ============================== ============ =====================================================
   Stage                          Time         Note
   ============================== ============ =====================================================
   synthesis                      2 min 5 s    18,754 um² with SRAMs (Liberty), 68,009 cells
   floorplan to detailed place    12 min       global placement 6 min 38 s
   clock tree                     6 min 8 s
   global route and hold repair   17 min 44 s  no overflow on M1 to M7 (22.7% of the resources)
   detailed route                 54 min 23 s  23,793 violations after the first pass, 0 after 7;
                                               30.9 GB
   route ECO                      58 min 9 s   a full detailed route again, 23,617 to 0 in 7
                                               passes; 33.3 GB
   ============================== ============ =====================================================

The route ECO found 11 endpoints below its margins on the extracted wires (setup -5.7 ps, all in
the GHASH digit loop, ``u_ghash_unit.y_value`` and ``z``) and repaired them as in release 1.1. Its
report (``5_3_route_eco.rpt``) gives the lines below.

.. code-block:: text

   ECO endpoints below the margins (setup 5 ps, hold 6 ps) before repair: 11
   VT pass 1: 9 endpoints below 5.0 ps at slow, 77 cells swapped
   ECO cells: 14 new, 2 resized, 0 moved, 0 removed
   VT pass 1: 1 endpoints below 5.0 ps at slow, 12 cells swapped
   == after
   worst slack max 8.0
   worst slack min 6.1

3. Sign-off
===========

The sign-off run (``signoff run signoff/tls_record_engine_release12.toml -j 12 --record``,
04:08 to 04:35 UTC) printed the line below. ``lock`` had nothing to compare outside the project's
own folder.

.. code-block:: text

   SIGNOFF FAIL tls_record_engine_release12 (not signed off): 26 passed; failed: routing, clocks; not applicable: lock, frozen, antenna, levels, faults, record

The two failures are one item each.

.. code-block:: text

   fail rules/Corner_Spacing/M3 | 1 in .../routing/violations.txt: net7983 and u_record_builder.entry_length[13] at 108.351 38.910 um
   fail slew/func/TT | 73.941 ps (at most 60), u_context_controller.u_keystream.keystream_j0$_DFF_P_/CLK; 1 of 11246 pins over
   fail slew/shift/TT | 73.941 ps (at most 60), u_context_controller.u_keystream.keystream_j0$_DFF_P_/CLK; 1 of 11246 pins over

The detailed router of the route ECO ended with no violation, so the corner-spacing marker is of
the class that sign-off finds and the router does not report, as in run R16. The flop
``keystream_j0`` is the farthest of the 7 sinks of its leaf net ``net7499``, 96.7 um from the
driver ``wire7500`` (BUFx16f), while the other six lie near the driver. The route ECO splits a
leaf net only where a sink lies beyond 120 um, so this one was left. Both want an ECO on R20's
routed database, a reroute of the two nets and a leaf buffer halfway to the far flop, and then
sign-off again. Neither has been made, and both stand in ``signoff/pending``. With those rows
committed, the same sign-off run on R20's build at commit b54e9ef (``-j 6``, without
``--record``) printed the line below, the ``record`` check comparing with the committed figures.

.. code-block:: text

   SIGNOFF OPEN tls_record_engine_release12 (not signed off): 27 passed; open: routing, clocks; not applicable: lock, frozen, antenna, levels, faults

Every other check passed: equivalence of every register, output, clock, reset and macro input
against the patched copy's synthesis; the bench on RTL (12 runs), on the synthesized and on the
final netlist from four start states; coverage (99.46% of lines, 99.28% of branches); mutants
(28 of 30 and 17 of 20 caught); crossings; timing in both modes at SS, TT and FF; slew and
capacitance; the grid, IR drop, DRC and the LVS trace; and the views comparison with the views
that ``make release12-views`` built and that are committed in ``views/release12``. The LEF
view equals release 1.1's but for its generator line. The figures beside release 1.1's (run
R13) are listed below.

.. table::

   =========================== ======================= =======================
   Figure                      Release 1.1 (R13)       Release 1.2 (R20)
   =========================== ======================= =======================
   setup, SS                   +7.4 ps                 +8.0 ps
   hold, SS / TT / FF          +15.1 / +11.5 / +6.7 ps +18.5 / +9.2 / +4.6 ps
   worst data slew             met                     287.7 ps (limit 320)
   worst clock pin slew, TT    50.6 ps                 73.9 ps (limit 60)
   synthesized cells           65,195                  68,002
   placed cells                73,199                  76,299
   wire length                 575,677 um              593,664 um
   power, workload, TT         74.9 mW                 76.6 mW
   static drop VDD / VSS       1.46% / 1.72%           1.68% / 1.85%
   die                         37,287.8 um²            37,287.8 um²
   router markers at sign-off  0                       1
   =========================== ======================= =======================

4. Own checks
=============

The project's own checks on R20's final database gave the results below (``make
release12-checks``; the scan shift took 818 s in Icarus).

.. table::

   ===================== ==========================================================================
   Check                 Result
   ===================== ==========================================================================
   scan shift            pass, all nine chains (8 ``clk`` chains of 1,359 to 1,360 flops and 352
                         on ``apb_pclk``)
   four-state reset      pass
   SLVT share            pass, 4.17% (limit 28%)
   floorplan check       open: every item passes but the starting utilization, 53.1% against
                         52% +- 1 (18,954 um² synthesized with SRAMs over release 1.1's core of
                         35,673 um²), listed in ``signoff/pending``
   clock report          ``clk`` at SS 337.7 / 383.0 / 456.0 ps (min / mean / max), skew 118.3 ps;
                         at FF 204.7 / 234.3 / 289.1 ps, skew 84.3 ps; the maximum at
                         ``keystream_j0``, 33 ps above the 99th percentile (423.0 ps)
   views check           pass in both modes, every port within 0.16 ps (limit 5 ps)
   ===================== ==========================================================================

5. Open
=======

The corner-spacing marker and the clock pin need an ECO on R20's routed database and sign-off
again. The starting utilization misses because release 1.2 keeps release 1.1's core: a core at
52% would need a die of about 38,000 um², over the specification's 37,600 um², and a die at
that limit would give 52.6%, at the cost of new pin positions. No release run has been made.
