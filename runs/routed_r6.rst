.. ------------------------------------------------------------------------------
.. routed_r6.rst    first full pass to GDS and the whole sign-off run
.. ------------------------------------------------------------------------------

================================
Runs R5 to R7: First Full Pass
================================

1. Runs
=======

R6 took the frozen RTL (commit 569eae9) and the flow of commit 9ad526e from synthesis to GDS with
six threads, in a work folder of its own while R5b used the other cores. R7 replaced only the
filler step of R6 and reran the final report and the GDS on R6's routed database, after the
first sign-off run found decap cells shorting routed wires. Sign-off ran the whole command,
both modes, SS, TT and FF with 5% OCV. The stage times of R6 are listed below.

.. table::

   ====================== ============
   Stage                  Time
   ====================== ============
   synthesis              3 min 27 s
   floorplan and scan     2 min 37 s
   global placement       7 min 24 s
   resizing and detailed  5 min 1 s
   clock tree and repair  6 min 24 s
   global routing         14 min 24 s
   detailed routing       1 h 42 min 55 s
   final report and GDS   6 min 21 s
   ====================== ============

Detailed routing needed 25 GB at its peak (six threads). R5b, routed beside it, had to be
stopped when both together left 1 GB free.

2. Cause and fix
================

**R4.** The reset synchronizers became plain flops (synchronous assertion), so ``rst_n`` now
reached a D input. The bound of 1 ns from the port did not apply to a port without an arrival,
and the placed-design check stopped the run: ``Warning: There are 2 unconstrained endpoints.
u_apb_reset_sync.stage1_n$_DFF_P_/D, u_core_reset_sync.stage1_n$_DFF_P_/D``. Both reset ports now
have an input delay of 0 on their own clock, and the early sign-off run on R6's placement passes
``constrained`` with the note ``timed by set_max_delay alone, with no port budget: apb_presetn,
rst_n``.

**R5.** ``test_mode`` now holds the domain resets off. The flow SDC leaves it free, so the flow
timed it as a 1 GHz input into every reset, and the repair after the tree stalled on it
(``-41.667 ... u_apb_registers.data[0][3]$_DFFE_PP_/D``, then -62.7 ps at global routing).
Sign-off holds ``test_mode`` constant in both modes. The flow SDC now gives it the ten-cycle
multicycle of ``scan_en``, and R6's tree stage ended with +0.79 ps of setup and its hold repaired
with 3,498 buffers (R3 on the older RTL needed 12,230 at a 20 ps margin).

**R6 to R7.** The platform's filler list holds decap cells, which the flow places after detailed
routing. Their first-metal shapes met 6,501 routed wires in the sign-off router check
(``rules/Short/M1: 3954 ... _000020_ and inst:FILLER_117_1025``) and gave 1,899 shorts in the LVS
trace (``clknet_4_10__leaf_u_ghash_unit.g_operand[2].operand_clk to the inside of
FILLER_86_3932``, a ``DECAPx2``). The DRC deck's 57 first-metal markers lie in the same area. The
flow now passes filler cells alone on the command line, since the platform appends its own list.

3. Results
==========

The flow figures of R6 are listed below.

.. table::

   ============================== =============================================
   Figure                         R6
   ============================== =============================================
   placed cells (sign-off count)  71,061 with hold and tree buffers, 7 SRAMs
   cell area                      10,476 um² in a core of 35,723 um²
   hold buffers                   3,498 after the tree, 9 at global routing
   global routing overflow        0 (21.6% of the resources, M3 highest at 35.7%)
   detailed routing violations    0 after 6 passes (23,123 after the first)
   wire length                    567,653 um, 752,769 vias
   ============================== =============================================

The clock tree, measured by ``make clock-report`` on the sign-off parasitics of R6, is listed
below (functional mode, times in ps). In shift mode OpenSTA passes no edge through a clock gate
whose enable is held at 1, so that report covers only the 1,198 ungated clock pins.

.. table::

   ======== ============= ============== ============= ====== =========================
   Corner   Insertion min Insertion mean Insertion max Skew   Port registers from mean
   ======== ============= ============== ============= ====== =========================
   SS       364.7         400.3          447.1         82.4   at most 14.7
   FF       211.3         245.2          273.6         62.3   at most 8.9
   ======== ============= ============== ============= ====== =========================

The whole sign-off run on R7 (``signoff run signoff/tls_record_engine.toml --record`` on the files
of the commit that adds this record, 14 minutes with 12 jobs) gave the verdicts below. Every check that is
not listed passed (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, goals). That run still carried the pending rows of the stage before,
which now have nothing under them, so it printed SIGNOFF FAIL on those rows. With the rows
rewritten to the three open checks, a second whole run on the same database (12 minutes)
printed ``SIGNOFF OPEN tls_record_engine (not signed off): 26 passed; open: slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults``, with record passing
against ``signoff.csv``.

.. table::

   ============ =====================================================================================
   Check        Result on R7
   ============ =====================================================================================
   slack        setup -12.7 ps at SS in func, 20 of 22,660 endpoints, all in the GHASH digit loop
                (``u_ghash_unit.y_select[0]`` to ``y_value[28]``); setup met at TT and FF and in
                shift; hold -7.3 ps at SS (``scan_in[1]`` to the first SI of chain 1, 2 endpoints)
                and -6.7 ps at FF (15 endpoints, SRAM write data of ``u_ctx_state``)
   electrical   32 pins over the 320 ps slew limit at SS (worst 447 ps at an SI pin of
                ``u_keystream.keystream_block[52]``), 19 at TT, 35 at FF
   clocks       clock-pin slew at TT 85.3 ps against 60 ps at 5 of 10,850 pins, all behind the
                wire buffer that the tree builder put on one long leaf (``keystream_j0``)
   ============ =====================================================================================

The figures are listed below.

.. table::

   =============================== ==================================================
   Figure                          R7
   =============================== ==================================================
   static IR drop                  1.76% (12.3 mV), VDD and VSS fed over their 11 M9
                                   pin shapes each, SRAMs at 4 mW
   power (workload run)            74.9 mW, of which SRAMs 47.7 mW, clock 7.2 mW,
                                   leakage 1.0 mW (TT)
   router check                    0 violations (6,501 on R6)
   DRC                             no marker outside the 16 rule classes that stock
                                   blocks break too (36,484 markers there, not judged)
   LVS trace                       no short or open (1,899 shorts on R6)
   antenna                         the kit has no antenna rules; the flow's check
                                   found 0 net and 0 pin violations
   testbench goals                 4.0 cycles a block, cipher latency 5, tag 15, both
                                   fixed
   =============================== ==================================================

The project's own checks on R7's final netlist and database: ``make scan-shift`` passed all 9
chains (1,310 flops in chains 0 to 7, 352 in chain 8, 6 min 40 s in Icarus), ``make xcheck``
passed (no control output unknown after reset), ``make slvt-share`` gave 4.34% SLVT of 71,061
cells, and ``make check-final`` passed every item. The flow's own final report read a power-grid
drop of 27% on VDD with its default power estimate (282 mW, vectorless) and its own source
points; that figure is not the sign-off one, and the difference was not traced.


4. Not checked
==============

R6's netlist is not the one sign-off would see after an ECO: the remaining setup, hold and slew
misses have had no repair on the routed database. The DRC deck ran on 77 of the die's 384
windows, as the command chooses. LVS on ASAP7 traces metal and vias to the cells' pins and
extracts no device.
