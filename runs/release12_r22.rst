.. ------------------------------------------------------------------------------
.. release12_r22.rst    release 1.2 runs R21 and R22
.. ------------------------------------------------------------------------------

==================================
Release 1.2, Runs R21 and R22
==================================

1. The change
=============

Run R21 laid out release 1.2 with every mend of the record builder, the one for runs of
one-beat segments included (``release12/builder_segments_rtl.patch``), and with clock leaves
given an 80 um far-sink reach in the tree stage (``TLS_LEAF_REACH``). It printed SIGNOFF FAIL on
two checks: hold at FF on input ports and clock pin slew at TT. Run R22 is R21's detailed route
with the route ECO run again, changed for both causes (``flow/route_eco.tcl``). Every other stage
of R22 is R21's, kept by the content stamps.

2. Run R21
==========

R21 is ``make release12-final THREADS=12`` from a clean checkout of ``0b7e578`` in
``/var/cache``, 06:26 to 09:36 UTC on 28 December. The views followed in the same checkout,
pulled to ``41439ab``, which changes no input of the flow. The main figures are listed below.

.. table::

   ============================== =====================================================================
   Stage                          Result
   ============================== =====================================================================
   synthesis                      18,888 um² with SRAMs, 69,139 cells
   placement                      setup +17.0 ps (placement check)
   clock tree                     4 far leaves split, each beyond 100 um
   global route                   no overflow; setup +15.7 ps, hold +12.8 ps
   detailed route                 57 min, 0 violations, 30.7 GB
   route ECO                      31 endpoints below the margins, 74 flavour swaps, 28 new cells, full
                                  route again with 0 violations; setup +10.9 ps, hold +3.5 ps in the
                                  flow's extraction
   ============================== =====================================================================

The sign-off run (``--record``) printed the line below.

.. code-block:: text

   SIGNOFF FAIL tls_record_engine_release12 (not signed off): 26 passed; failed: slack, clocks

Hold missed by 6.4 ps at FF in both modes on 35 endpoints from ``pay_tdata`` to
``u_record_builder.input_data`` (0.129 ns in all), and 6 of 11,386 clock pins reached 61.9 ps at
TT against the 60 ps limit, five of them flops of ``u_context_controller.u_keystream.g_entry[2]``.
Routing, DRC and LVS were clean and setup was met.

3. Causes
=========

The port budgets of the SDC take the register nearest the mean clock arrival as their
reference. Sign-off times each corner alone and picks that register at each corner. The flow
loads both corners, and its SDC, written after the tree, holds the register nearest the mean of
both (``g_aes[0].u_aes_core.key_middle[35]``). At FF that register is 12.6 ps later than the mean,
so every hold check from an input port read 12.6 ps better in the route ECO than at sign-off.
The ECO's worst input endpoint, ``input_data[61]`` at +5.0 ps after its hold margin of 6 ps,
was -6.4 ps at sign-off. The ``apb_pclk`` reference is 1.4 ps early, which costs nothing.

The slow clock pins sit on short leaves that the reach rules leave alone. Leaf
``clknet_4_7__leaf_..g_entry[2].entry_clk`` is driven by a BUFx24 beside one dummy load, with
its six flops 45 to 59 um away. The wire, not the driver, sets their slew (63.9 ps at SS, 61.9 ps
at TT), 3% more at SS than at TT. The route ECO splits a leaf only beyond 120 um, and the tree
stage beyond 80 um.

4. Run R22
==========

The route ECO gained two steps, both ahead of its repair.

* Input endpoints. For each input port it reads the reference register from the loaded SDC and
  that register's lateness against its clock's mean at the fast corner, with sign-off's own
  helper for the mean. An input endpoint whose hold slack is below the 6 ps margin plus that
  lateness gets BUFx2 hold buffers at its pin, one for each 9 ps short.
* Slow leaves. A clock leaf with a sink over 57 ps at the slow corner is split like a far leaf,
  with its farthest sink as the reach: the sinks beyond two thirds of it move to a BUFx12 halfway
  to their centre.

R22 is ``make release12-final THREADS=12`` in R21's checkout, pulled to ``cb9d186``, 16:19 to
17:30 UTC on 28 December. Only the route ECO, the final report and the GDS ran again. The ECO's
report gives the lines below.

.. code-block:: text

   VT pass 1: 12 endpoints below 5.0 ps at slow, 74 cells swapped
   clock leaves with a sink over 57 ps at the slow corner: 4
   port budget reference u_apb_registers.u_sync_port_ack.stage1$_DFF_P_/CLK (apb_pclk): -1.4 ps against the mean at the fast corner
   port budget reference g_aes[0].u_aes_core.key_middle[35]$_DFF_P_/CLK (clk): +12.6 ps against the mean at the fast corner
   port hold u_record_builder.input_data[61]$_DFF_P_/D from pay_tdata[61]: 6.9 ps here, -5.7 ps at sign-off, 2 buffers
   input endpoints below the hold margin at sign-off: 90
   clock leaves split: 4
   port hold buffers inserted: 112
   ECO cells: 142 new, 0 resized, 0 moved, 0 removed
   ECO detailed route: 0 violations
   worst slack max 7.2
   worst slack min 5.2

The four split leaves are the keystream entries 0, 2 and 5 (54 to 59 um, 58.2 to 63.2 ps at
SS) and one branch of ``g_aes[1].u_aes_core.middle_clk`` (36 um, 70.6 ps). The 142 new cells are
the 112 port hold buffers, the 4 clock buffers and 26 cells of the resizer's repair. The ECO
took 63.5 minutes and 33.1 GB at 12 threads, most of it in the full detailed route (23,873
violations after the first pass, 0 after the fifth).

5. Sign-off
===========

The views were built from R22's final database (``make release12-views``, 17:58 to 18:25 UTC)
and committed at ``7b30196``, with the R21 rows for hold and clock pin slew taken out of
``signoff/pending``. A run of the ``slack`` and ``clocks`` checks alone, before that commit,
passed every item but the two stale rows. The checkout was then pulled to ``7b30196``, and the
whole sign-off run (``signoff run signoff/tls_record_engine_release12.toml -j 10 --record``,
18:27 to 18:51 UTC) printed the line below. ``lock`` had nothing to compare outside the
project's own folder.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The equivalence check proved every output, register, clock, reset and macro input equal to the
synthesized netlist. It notes that 382 of 35,141 compare points, all in the GHASH unit's
``result_value``, rest on 20,000 random cycles rather than a proof. The figures beside R21's
and release 1.1's are listed below.

.. table::

   =========================== ======================= ======================= =======================
   Figure                      Release 1.1 (R13)       Release 1.2, R21        Release 1.2, R22
   =========================== ======================= ======================= =======================
   setup, SS                   +7.4 ps                 +10.9 ps                +7.2 ps (GHASH loop)
   hold, SS / TT / FF          +15.1 / +11.5 / +6.7 ps -6.4 ps at FF           +21.2 / +12.4 / +5.2 ps
   worst data slew             met                     met                     293.1 ps (limit 320)
   worst clock pin slew, TT    50.6 ps                 61.9 ps (limit 60)      52.4 ps
   port register skew, SS      not recorded            40.4 ps                 40.0 ps (limit 50)
   synthesized cells           65,195                  69,132                  69,132
   placed cells                73,199                  not recorded            78,249
   cell area                   10,635.8 um²            11,280.9 um²            11,289.9 um²
   wire length                 575,677 um              599,645 um              600,327 um
   power, workload, TT         74.9 mW                 76.5 mW                 76.6 mW
   static drop VDD / VSS       1.46% / 1.72%           not recorded            1.50% / 2.14%
   router markers at sign-off  0                       0                       0
   =========================== ======================= ======================= =======================

R22's worst hold at FF, +5.2 ps, is inside the block, from ``u_context_controller.u_keystream.keystream_block[17]``
to ``u_record_builder.next_keystream[17]``, and equals the route ECO's own figure. The input
ports keep at least the 6 ps margin at sign-off. The worst VSS drop, 15.0 mV, is at a clock
buffer of ``g_aes[0].u_aes_core.middle_clk``, under the 3% limit.

6. Own checks
=============

The project's own checks ran on R22's final database (``make release12-checks``, 18:27 to
18:49 UTC) and passed, with exit status 0. Their results are listed below.

.. table::

   ===================== ==========================================================================
   Check                 Result
   ===================== ==========================================================================
   scan shift            pass, all nine chains (8 ``clk`` chains of 1,377 flops and 352 on
                         ``apb_pclk``)
   four-state reset      pass
   SLVT share            pass, 3.96% (3,098 of 78,249 cells; limit 28%)
   floorplan check       open: every item passes but the starting utilization, 53.5% against
                         52% +- 1 (19,088 um² synthesized with SRAMs over release 1.1's core of
                         35,673 um²), listed in ``signoff/pending``
   clock report          ``clk`` at SS 342.1 / 389.8 / 443.4 ps (min / mean / max), skew 101.2 ps,
                         99th percentile 435.8 ps; at FF 209.3 / 241.5 / 282.0 ps, skew 72.7 ps
   views check           pass in both modes, every port within 0.2 ps (limit 5 ps)
   ===================== ==========================================================================

7. Release run
==============

The release run on commit ``3434c95`` (``signoff run signoff/tls_record_engine_release12.toml
--release -j 10``), from a checkout beside the specification's lock whose build folder was R22's,
18:57 to 19:19 UTC, printed the line below. Its ``lock`` check compared the project with the
lock, and its ``record`` check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tls_record_engine_release12: 30 passed; not applicable: frozen, antenna, levels, faults

8. Open
=======

The starting utilization stays open, because release 1.2 keeps release 1.1's core: a core at
52% would need a die of about 38,300 um², over the specification's 37,600 um². R22 was not a clean checkout: its stages up to the detailed route are R21's,
kept by their content stamps, and a clean run of the same commit would repeat them.
