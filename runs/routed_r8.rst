.. ------------------------------------------------------------------------------
.. routed_r8.rst    runs R8 to R10, make signoff from a clean checkout
.. ------------------------------------------------------------------------------

==========================
Runs R8 to R10 to GDS
==========================

1. Changes from R7
==================

R7 missed setup by 12.7 ps in the GHASH digit loop, hold by up to 7.3 ps and the slew limit at
32 pins, all only after extraction. The flow of R8 to R10 differs from R7's in four points.

.. table::

   ============================ ==================================================================
   Change                       Reason
   ============================ ==================================================================
   setup margin 15 ps at every  R7 met setup at global route with nothing to spare and lost
   repair, slew and load        12.7 ps to the extracted wires; its worst slews grew by up to 7%
   margins 10%                  from global route to extraction
   slew repair after the chain  the chain order rewires every SI net after placement's repair;
   reorder                      R7's worst slew (447 ps) was on such a net
   route ECO as a stage of its  extracted-wire repair on the detailed-routed design, rerun alone
   own (``make eco``)           when only the ECO changes (``runs/route_eco_trials.rst``)
   own extraction process in    R8 found that extraction rewrites the wires of the database
   the ECO (R9, R10)            that it reads
   ============================ ==================================================================

The RTL, constraints, floorplan and clock tree steps are those of R7.

2. Runs
=======

The three runs are listed below. R8 and R10 started from a clean checkout (``git clone``, an
empty build folder, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``). R9 took R8's work
folder up to the detailed route, with the content stamps of all earlier stages unchanged, and
ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit b045803, which reran only the ECO, the final report,
the GDS, the sign-off run and the project's own checks.

.. table::

   ===== ========== ========================================== ===================================
   Run   Commit     Stages                                     Verdict
   ===== ========== ========================================== ===================================
   R8    9cb2287    clean checkout, synthesis to GDS, sign-off SIGNOFF FAIL: routing, drc and lvs
                                                               fail, slack, clocks, electrical open
   R9    b045803    R8's detailed route, then ECO to sign-off  SIGNOFF OPEN: 25 passed; slack,
                                                               clocks, electrical open
   R10   b045803    clean checkout, synthesis to GDS, sign-off stopped in the detailed route
   ===== ========== ========================================== ===================================

3. Run R8
=========

The flow ran in 1 h 40 min (synthesis 2 min, floorplan 1.5 min, placement 8 min, clock tree and
repair 4 min, global route 9.5 min, detailed route 65 min at 28.5 GB, ECO 1.7 min, final report
5.5 min). The margins worked ahead of routing: the slew repair after the chain reorder mended
15 slew and 1 load misses with 26 buffers, setup stood at +15.8 ps after the tree and +17.4 ps
after global routing, and the detailed route ended with no violation.

.. table::

   ===== ====== ====== ====== ====== ====== ====== ====== =====
   Layer M1     M2     M3     M4     M5     M6     M7     All
   ===== ====== ====== ====== ====== ====== ====== ====== =====
   Usage 15.9%  34.9%  35.6%  19.8%  12.0%  20.2%  2.7%   21.6%
   ===== ====== ====== ====== ====== ====== ====== ====== =====

The table above gives the global router's usage per layer, with no overflow on any layer. The
ECO read +1.7 ps of setup on the extracted wires and swapped 26 cells to SLVT, after which it
read +8.3 ps. Sign-off then failed in three checks that R7 had passed:

::

   FAIL  lvs      fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS:
                  on M2 at 146.496 31.437 um, on M2 at 60.996 34.677 um, ...
   FAIL  drc      fail rule/V1.M2.EN.2: 22286 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing  fail rules/Corner_Spacing/M3: 4654 ... (31,468 markers, 22,184 of them Min Area/M2)

The markers lay all over the die, far from the 26 swapped cells, and the GDS merge warned six
times of "Joining path ... because of short-edged begin or end segments", which R7's merge never
did. The cause was the ECO's extraction: ``extract_parasitics`` rewrites the wires of the
database that it reads (the first 2,000 nets held 176,575 wire entries before and 33,768 after),
and the fill step wrote that database. The flow's own final report extracts only after it has
written its database. The ECO now extracts in a second OpenROAD process.

4. Run R9
=========

R9's ECO kept every wire entry of the routed database and swapped the same 26 cells. Its
sign-off run passed routing (0 markers), drc (0 outside the stock-block classes) and lvs again,
and printed SIGNOFF OPEN with 25 checks passed. Its figures are below, with R7's for
comparison.

.. table::

   ============================== ================== ==================
   Figure                         R7                 R9
   ============================== ================== ==================
   setup, func, SS                -12.7 ps           +8.3 ps
   hold, SS / TT / FF             -7.3 / -1.6 / -6.7 -4.3 / -1.9 / -8.2
   hold endpoints missed, FF      15                 32
   slew pins over 320 ps, SS / FF 32 / 35            14 / 34
   worst slew                     447 ps             346 ps (FF)
   clock-pin slew, TT             85.3 ps            106.6 ps
   clock skew at the registers    75 ps              82 ps
   IR drop                        1.76% (12.3 mV)    1.59% (11.1 mV)
   power, workload                74.9 mW            74.9 mW
   placed cells                   71,061             71,264
   cell area                      10,476 um²         10,498 um²
   router and DRC markers         0 / 0              0 / 0
   ============================== ================== ==================

The worst paths per mode and corner are in ``r9_worst_paths.txt``. Setup is met in every mode
and corner. The open items are these:

* hold: at SS and TT the scan inputs ``scan_in[1]`` and ``scan_in[2]`` miss the first SI of their
  chains by 4.3 and 1.9 ps. At FF 32 data endpoints miss by up to 8.2 ps, the worst from
  ``keystream_block[124]`` through one inverter to ``ekj0[124]``, between two gated branches whose
  clocks arrive 47 ps apart at FF (0.190 ns against 0.237 ns).
* electrical: 14 to 34 pins exceed the 320 ps slew limit by at most 26 ps, the worst at the
  inputs of ``_073140_`` and ``_073839_``.
* clocks: the clock pin of ``keystream_j0`` sees 106.6 ps of slew at TT. It is the one sink of
  its leaf that lies 147 um from the leaf's buffer.

The project's own checks after the sign-off run all passed on R9, and ``make signoff`` ended
with status 0. The scan shift simulation shifted all 9 chains end to end (1,310 flops in each
``clk`` chain, 352 in the ``apb_pclk`` chain), the four-state reset simulation found no unknown
control output, the SLVT share was 4.41% of 71,264 cells, and the floorplan check passed every
item (utilization 52.2%, core 231.71 x 154.17 um). The clock report gave the figures below for
``clk`` in func mode.

.. table::

   ====== ============================= ======= =================================
   Corner Insertion min / mean / max    Skew    Port registers from the mean
   ====== ============================= ======= =================================
   SS     359.9 / 396.8 / 449.2 ps      89.3 ps within 15.5 ps
   FF     207.1 / 242.7 / 274.8 ps      67.7 ps within 10.2 ps
   ====== ============================= ======= =================================

All three open items need new cells on the routed design. The ECO's repair with new cells (a buffer halfway
out on the far clock leaf, slew and hold buffers) is written but switched off, since its
incremental detailed route has not yet been seen to finish (``route_eco_trials.rst``, trial E7).

5. Run R10
==========

R10 started ``make signoff`` from a clean checkout of R9's commit with R8's settings. Its
detailed route read the same violation counts as R8's after the first three passes (23,105,
2,394 and 1,562) and ran slower, beside R9's sign-off run and trial E7, so it was stopped during the
detailed route. It gave no sign-off figures.
