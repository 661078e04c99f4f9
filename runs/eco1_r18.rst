.. ------------------------------------------------------------------------------
.. eco1_r18.rst    functional ECO 1, runs R17, R18 and R19
.. ------------------------------------------------------------------------------

===========================================
Functional ECO 1, Runs R17, R18 and R19
===========================================

1. The change
=============

Release 1.1 accepted a ``SESSION_SETUP`` on a key handle that had never been installed, and the
key banks are not reset, so such a session encrypted and tagged its records under whatever the
banks held. ECO 1 adds 256 key-installed flops to ``key_table``, set in the cycle of an install's
two bank writes and cleared by the core reset, and a setup on a handle whose flag is clear ends
at once with ``ERROR`` (specification, section 5.2). It is made on release 1.1's final database
by the steps of specification section 11.3, and signed off on its own
(``signoff/tls_record_engine_eco1.toml``).

2. Run R17, release 1.1 rebuilt
===============================

R17 rebuilt release 1.1's final database, the ECO's start, in the build folder of run R15. R15
was a clean checkout of d9c0757, whose stages up to the detailed route have the same content
stamps as those of a82d875 (and of bc7bad1, R13's commit), so ``make signoff THREADS=12`` of
a82d875 there ran only the route ECO, the finish and the GDS (12:17 to 13:29 UTC, 27 December).
That run was stopped in its views to free the machine for R18, and ``make signoff THREADS=2``
of a82d875 then built the views and ran the sign-off and the project's own checks on it. R17 is
not a clean checkout.

Its route ECO gave R13's report line for line (10 endpoints below the margins, 58 swaps, 11 new
cells, 18 changed nets, 0 router violations), and its sign-off figures equal R13's: setup
+7.4 ps, hold +6.7 ps, 74.893 mW, 65,195 synthesized cells, die 37,288 um², 575,680 um of
wire, 45,559 timed endpoints. The sign-off run printed the line below; ``lock`` had nothing to
compare in that folder. Its views equal the committed ones (``rebuilt``, 5 of 5).

.. code-block:: text

   SIGNOFF PASS tls_record_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's own checks passed on R17's final database: the scan shift through all nine chains,
the four-state reset simulation, the SLVT share (3.94%), the floorplan check, the clock report
(``clk`` at SS 347.8 / 387.6 / 422.3 ps, skew 74.5 ps) and the views check in both modes.

3. Run R18, the ECO
===================

R18 ran ``make eco1-signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a checkout of c1ddeab
whose build folder was R17's, so that its start was R17's final database (13:34 UTC on). Its
sign-off configuration was that of d18a0b0 (the swept gates under ``[frozen] except``), which
the checkout held as an uncommitted change. The patched copy's synthesis in the variant
``eco1`` took 3 min 27 s and gave 66,909 cells against release 1.1's 65,202.

3.1 Insertion
-------------

``eco/eco1_insert.py`` took less than a minute. Its report (``5_0_eco1_insert.rpt``) gives the lines below.

.. code-block:: text

   new registers: 256
   changed registers: 3
     changed register u_context_controller.command_error$_SDFFE_PP0P_
     changed register u_context_controller.command_state\[1\]$_DFF_P_
     changed register u_context_controller.command_state\[5\]$_DFF_P_
   cone cells copied: 1015
   gates swept: 13
   fillers removed: 471839
   cells added and placed: 1271
   free clock leaves: 111
   clock leaf eco1_clknet_leaf_1: 16 flops, BUFx12_ASAP7_75t_L beside clkbuf_leaf_41_clk_regs on clknet_4_3__leaf_clk_regs (3.3 um apart)
   ...
   clock leaf eco1_clknet_leaf_11: 16 flops, BUFx12_ASAP7_75t_L beside clkbuf_leaf_48_clk_regs on clknet_4_13__leaf_clk_regs (16.5 um apart)
   ...
   scan chain 0: 32 new flops after position 1217 (u_context_controller.session_valid\[233\]$_SDFFE_PP0P_), 1342 flops
   ...
   nets with changed pins, left for the route: 1380 (93 wires removed)
   ECO 1 inserted: 1287 cells added, 13 swept, 471839 fillers removed

The 1,287 cells are 1,015 copied gates, 256 flops and 16 leaf buffers. The new flops and gates
stand in a region of about 40 by 38 um at the key table's end of the command logic (x 23 to
63 um, y 32 to 70 um). The 16 new leaves hang on five parent nets of the register tree, at most
four on one, each within 17 um of the free leaf whose parent it joined. Legalization moved the
new cells by at most 20.9 um and no start cell. The first-extraction figures below rest on the
wires of the unchanged nets only, since the changed nets had none.

3.2 Route ECO
-------------

The route ECO of the fill step (``flow/route_eco.tcl``, release 1.1's) gave the lines below.

.. code-block:: text

   worst slack max 7.6
   worst slack min -16.9
   ECO endpoints below the margins (setup 5 ps, hold 6 ps) before repair: 11
   VT pass 1: 0 endpoints below 5.0 ps at slow, 0 cells swapped
   clock leaves split: 0
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 3 nets.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO cells: 33 new, 5 resized, 0 moved, 0 removed
   ECO nets with changed pins: 37
   ECO wires destroyed ahead of detailed routing: 73115

The 32 buffers mend the slew of the nets that the new read multiplexer and write decode load:
the key handle's flops (``command_key_handle``) now drive the 256-way select as well. Five flops
became SDFHx2, two of them start cells (``command_key_handle[1]`` and
``u_record_builder.u_aligner.beat_data[56]``) and three new key-installed flops.

3.3 Detailed route
------------------

The detailed route of every net from the kept and new global routes did not converge. Its
violation counts after each pass were 28,702, 6,907, 6,663, 2,957, 2,175, 1,520, 1,141, 966
and 855 (R17 of release 1.1: 21,849, 2,570, 1,470, 21, 1, 1 and 0). All 1,520 markers of the
fifth pass's report lay in the ECO's region, 1,236 of them in the 20 by 10 um from (30, 50) to
(50, 60) um, on M2 to M5, most of them end-of-line keep-outs, shorts and spacing. The run was
stopped at 15:14 UTC in its ninth pass, 1 h 29 min after the route began, with the last counts
below.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     40      0     24      0      2      0
   EOL                  0     27      0     25      0     33      0      5      0      1
   Metal Spacing       22     20      0     44      0     15      0      4      0      1
   Short                2     93      7     54      0     42      0      8      0      4
   eolKeepOut           0    111      0     84      0    152      0     21      0      9

The cause is the placement of the new cells. Each starts at the mean position of its
neighbours, and the 1,015 gates of the read multiplexer, the write decode and the command
sequencer's cone all pull towards the same few registers. Legalization then filled every free
site around that point: the densest 10 um bin of the inserted database held standard cells over
98.2% of its area, at (40, 50) um, where the release's densest bin anywhere holds 82.1%.

The fix is padding. The new cells are legalized with free sites on each side (``padding_sites``
in ``eco/eco1_insert.py``). On R17's database, with the same netlist, the densest bin of the
ECO's region fell to 87.4% with 2 sites, to 82.2% with 5 and below the release's own 82.1%
with 8, at a largest move of 34.5 um (20.9 um without padding). The script now uses 8 sites
and reports the densest bin.

4. Run R19, the ECO with padding
================================

R19 ran ``make eco1-signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same checkout after
updating it to a08f3dc (15:17 UTC on). Its insertion equals R18's but for the padding: the same
1,287 cells, 13 swept gates, 16 leaves on the same parents and the same chain links, and the
densest 10 um bin of the die is the release's own (82.1% at (210, 120) um). Legalization moved
new cells by up to 34.5 um.

The route ECO's repair started from much worse timing than R18's, since the padded cells stand
further apart. Its ``repair_timing`` on the placement estimate of the changed nets gave the
lines below (R18: -58.9 ps to +5.3 ps with two resizes).

.. code-block:: text

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -424.435 | ... u_context_controller.command_state\[5\]$_DFF_P_/D
     final |       0 |     323 |        0 |      0 |    26 |    +0.0% |    5.464 | ... u_context_controller.command_state\[5\]$_DFF_P_/D
   ECO cells: 49 new, 101 resized, 0 moved, 0 removed
   ECO nets with changed pins: 101

The detailed route converged like R17's: 24,206, 3,056, 2,059, 39, 3, 3 and 0 violations, in
about 50 minutes. On the routed wires, however, the three changed registers missed setup, and
eight passes of swaps took the worst of them only from -117.1 ps to -87.1 ps. Two new flops
missed hold at FF on their scan inputs. The route ECO's last lines are below (slow corner for
setup, fast for hold, flow extraction).

.. code-block:: text

   == routed
   worst slack max -117.1
   worst slack min -5.8
   VT pass 1: 3 endpoints below 5.0 ps at slow, 9 cells swapped
   ...
   VT pass 8: 3 endpoints below 5.0 ps at slow, 4 cells swapped
   == after
   worst slack max -87.1
   u_context_controller.command_state[5]$_DFF_P_/D   -87.06 (VIOLATED)
   u_context_controller.command_error$_SDFFE_PP0P_/D -47.38 (VIOLATED)
   u_context_controller.command_state[1]$_DFF_P_/D   -32.76 (VIOLATED)
   u_context_controller.u_key_table.key_installed[207]$_SDFFE_PP0P_/SI  -5.81 (VIOLATED)
   u_context_controller.u_key_table.key_installed[32]$_SDFFE_PP0P_/SI   -1.72 (VIOLATED)

Twelve inputs of new gates also exceed the 320 ps slew limit, by up to 8.9 ps. All failing setup
paths run from the key handle's flops (``command_key_handle``) through the write decode or the
256-to-1 read multiplexer of the flags to the command sequencer, in one cycle. Between the
repair's estimate (+5.5 ps) and the routed wires (-117.1 ps) lie 122 ps, far more than the 20 to
45 ps that the main flow gains from global route to extraction. That gap was not traced in this
session.

4.1 Sign-off and own checks
---------------------------

The make was stopped after the GDS (16:13 UTC), the views were built by ``make eco1-views``, their
LEF and Liberty files were copied into the checkout's ``views/eco1/``, and the sign-off run
(``--record``) and the project's own checks ran on the final database, the checks beside the
sign-off run (16:13 to 16:51 UTC). The views are not committed, since the design changed after
R19, and its ``runs/signoff.csv`` rows are not committed either, since they record a failing
run. The verdict and the failed items are below.

.. code-block:: text

   SIGNOFF FAIL tls_record_engine_eco1 (not signed off): 24 passed; failed: equiv, frozen, slack,
   electrical, goals; not applicable: lock, antenna, levels, faults, record
   fail setup/func/SS: -0.087057 ns (at least 0), u_apb_registers.u_core_port.command_key_handle[0]$_DFF_P_/QN
        to u_context_controller.command_state[5]$_DFF_P_/D; 3 of 23172 endpoints miss
   fail hold/func/FF: -0.005813 ns (at least 0), u_context_controller.u_portion_fifo.g_entry[2].value[21]$_DFF_P_/QN
        to u_context_controller.u_key_table.key_installed[207]$_SDFFE_PP0P_/SI; 2 of 22952 endpoints miss
   fail slew/func/SS: 40 pins over; worst eco1_g993/B2 0.3551 ns (at most 0.32)
   fail placement: 1 changes: u_apb_registers.u_core_port.command_key_handle[0]$_DFF_P_
        (was 25.218 69.39 MX, is 24.894 69.39 MX)
   fail cells_moved: 1 (at most 0)
   registers: 384 of 11106 registers' next states are undecided: u_ghash_unit.result_value[0], ...

The causes, as far as they were traced, are these.

* Setup and slew: the one-cycle read of the flags through the multiplexer (section 3.3 and 5).
* Hold: the two misses are scan inputs of new flops at the ends of their segments, where a
  chain passes from a released leaf to a new one (chain 2 after ``g_entry[2].value[21]``).
* Frozen placement and ``cells_moved``: the route ECO's repair resized the handle's flop
  ``command_key_handle[0]`` from SDFHx1 to SDFHx4, whose outline is wider, and legalization
  moved it by 0.324 um. The release's route ECO lists the cell as resized, not as moved.
* Equivalence: all 384 undecided registers are the GHASH unit's ``z``, ``y_value`` and
  ``result_value``. The patched copy's synthesis restructured logic that the ECO does not touch
  (66,909 cells against the release's 65,202, where the ECO adds about 1,300), and the prover
  did not decide the GF(2^128) multiplier's cones of the released netlist against those of the
  new one in its time. Every other register, the outputs, clocks, resets and macro inputs were
  proved. The ``rtl`` check, which compares the final netlist with the patched RTL, passed, and
  so did ``gatesim`` (24 of 24 runs on the new synthesis and on the final netlist, the
  ``commands`` run with the new rule among them).

The passing checks include routing, drc and lvs (the full route was clean), ir (VDD 1.46%, VSS
1.72%), clocks (clock-pin slew 51.9 ps at TT, port skew 19.1 ps at SS), power (75.55 mW against
74.89 mW), placement, crossings, structure and rebuilt (against the views copied in). The
frozen figures are 1,336 cells added, 13 removed, 4 resized, 1 moved and 37,922 nets routed
again.

The own checks all passed: the scan shift through all nine chains (1,342 flops in each ``clk``
chain, 352 in the ``apb_pclk`` chain), the four-state reset simulation, the SLVT share (4.26%),
the floorplan check (utilization 52.8% of the patched synthesis, chains of equal length) and the
views check in both modes. The clock report gives the new flops as the latest sinks of the tree:
``clk`` at SS 347.9 / 390.0 / 427.3 ps (release 1.1: 347.8 / 387.6 / 422.3 ps), skew 79.4 ps
(74.5 ps), at FF skew 66.2 ps (55.4 ps). The LEF view equals release 1.1's byte for byte.

5. Findings and next steps
==========================

Placement decides this ECO. Packed around the mean position of their neighbours (R18) the new
cells cannot be routed, and spread by 8 sites of padding (R19) the one-cycle path from the key
handle through the 256-to-1 multiplexer cannot be timed. On R17's database with the same
netlist, timing estimated from the placement (no repair, slow corner) put the worst of the three
changed registers as follows.

.. table::

   ============== ======================= ===============
   Padding        Densest bin, ECO region Worst setup
   ============== ======================= ===============
   0 sites (R18)  98.2%                   -74.4 ps
   2 sites        87.4%                   -197.1 ps
   5 sites        82.2%                   -331.6 ps
   8 sites (R19)  below 82.1%             -441.4 ps
   ============== ======================= ===============

Each of the eight handle bits selects in all 256 leaves of the multiplexer and the decode, so its
wire grows with the region, and no padding gives both a routable region and a short path. The
path itself was therefore changed after R19, and the change was judged on the placement
estimate only.

1. The flag of the command's handle is read into a flop every cycle (``handle_installed`` in
   ``key_table``), and the sequencer tests that flop in the first cycle of the setup's drain,
   before anything has been done. The path from the handle's flops ends at that flop, and the
   sequencer reads one flop. A refused setup still ends without draining, one cycle later. The
   ECO then has 257 new flops and four changed registers (``command_state[3]`` besides the
   three above), and sweeps 27 gates. The patched bench passed all twelve runs on the new RTL
   patch, with coverage 99.46% of lines and 99.27% of branches and 27 of 30 and 17 of 20
   mutants caught. The new control survivor, 92 in the record builder's ``fits_span``, is
   equivalent: its term only counts at a record's first block, where no data job exists. The
   sign-off command's proof of that ran out of its 17 s budget on the larger design, and the
   same proof, given 400 s outside the command, ended proved in 17.7 s.
2. The padding is 2 sites. With the new path the ECO's worst setup on the placement estimate is
   +5.8 ps (handle flops to ``handle_installed``), and +71.0 ps without padding, against
   -197.1 ps and -74.4 ps before. The densest bin of the region holds 87.8%, between R19's
   routable region and R18's unroutable one, so the next run must be judged at its global
   route (overflow in the region) before the detailed route.
3. The new flops are split evenly: 17 leaves of 15 or 16 flops, and one chain of 33 and seven
   of 32, so the chains stay within one flop of each other.

A full global route of every net (wires removed, the flow's layer settings, two threads) ended
with no overflow on all four databases below, so global overflow does not foretell R18's
failure, and the densest bin stays the measure to judge a run by before its detailed route.

.. table::

   ================================================ =================== ========
   Database                                         Demand of resources Overflow
   ================================================ =================== ========
   R17, release 1.1                                 22.07%              0
   R18's insertion (no padding)                     23.67%              0
   R19's insertion (8 sites)                        24.32%              0
   flag read into a flop, 2 sites (current scripts) 24.62%              0
   ================================================ =================== ========

Not done: a repair with new and resized cells in the insertion stage, on the placement
estimate, so that the route ECO starts from a timed design, and the trace of the 122 ps between
the route ECO's estimate and R19's routed wires.

The detailed routes of R18 and R19 each cost about 50 to 90 minutes at 12 threads and 32 GB,
like the release's route ECO, since every net is routed again (routing only what changed is
still open, specification section 11.2).
