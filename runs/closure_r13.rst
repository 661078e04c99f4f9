.. ------------------------------------------------------------------------------
.. closure_r13.rst    route ECO with new cells, run R13 and release 1.1
.. ------------------------------------------------------------------------------

=========================================================
Route ECO with New Cells, Run R13 and the Release Run
=========================================================

1. Route ECO with new cells
===========================

Run R12 signed off with a route ECO that repaired setup by threshold-voltage swaps alone. Its
repair with new cells had stayed off since trial E8, whose detailed route of the changed nets
beside the old wires swept the whole die in the router's incremental mode at the cost of a full
pass and stopped after 23 minutes with DRT-1231 on the SE pin of a flop that the repair had not
touched (``route_eco_trials.rst``).

The ECO now routes in two steps. The nets whose pins changed lose their wires and are routed
globally, so that they get guides of their own. Then the wires of every signal net are removed,
and the detailed router routes the whole design from the guides that the database keeps, with
the settings of the main route. No old wire then needs an access point of a new session, and
the router has the work, and the bound, of the main route. The step fails if the router ends
with a violation or an unrouted net. After the route the wires are extracted in a second
process again, and a second pass of swaps repairs setup on them. The hold margin of the repair
is 6 ps at both corners, which covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing of a chip than in the block alone.

The first trial of this script on R12's routed database stopped in ``repair_design`` with
EST-0104 (inconsistent parasitics state), because the swaps had been made after the extracted
wires were read over the placement estimate. The swaps now come before the estimate. Trial E9
then ran through: 11 new cells, 18 nets routed globally, five router passes and no violation
in 2,922 s at 12 threads (31.4 GB).

2. Run R13
==========

R13 ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
bc7bad1, from 18:52 to 22:04 UTC. Its commit holds R12's design and flow with the new route ECO,
the shift-mode Liberty views in ``make views`` and a sign-off configuration without the views
comparison, since the committed views were then R12's. Its databases after placement, the tree,
global routing and detailed routing were equal byte for byte to R12's, and the route ECO's
output to that of trial E9, so the flow repeats exactly at a pinned thread count. The machine
was shared with a three-thread tree trial, and the detailed route took 53 min 37 s (R12: 43 min
32 s).

The ECO's report gives the lines below.

.. code-block:: text

   ECO endpoints below the margins (setup 5 ps, hold 6 ps) before repair: 10
   VT pass 1: 7 endpoints below 5.0 ps at slow, 58 cells swapped
   [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO cells: 11 new, 0 resized, 0 moved, 0 removed
   ECO nets with changed pins: 18
   ECO wires destroyed ahead of detailed routing: 73204
   ECO detailed route: 0 violations
   VT pass 1: 0 endpoints below 5.0 ps at slow, 0 cells swapped

The new cells are listed below with their places.

.. table::

   ================== ======================== ====================
   Cell               Master                   Place (um)
   ================== ======================== ====================
   ``load_slew13811`` ``BUFx12_ASAP7_75t_L``   73.602, 50.760
   ``load_slew13812`` ``BUFx12_ASAP7_75t_L``   70.686, 51.300
   ``wire13813``      ``BUFx6f_ASAP7_75t_L``   171.288, 91.800
   ``load_slew13814`` ``BUFx6f_ASAP7_75t_L``   169.614, 121.770
   ``wire13815``      ``BUFx6f_ASAP7_75t_L``   214.272, 49.410
   ``load_slew13816`` ``BUFx4f_ASAP7_75t_L``   215.838, 34.020
   ``wire13817``      ``BUFx6f_ASAP7_75t_L``   158.058, 96.120
   ``wire13818``      ``BUFx6f_ASAP7_75t_L``   161.838, 135.000
   ``hold13819``      ``BUFx2_ASAP7_75t_L``    12.366, 112.050
   ``hold13820``      ``BUFx2_ASAP7_75t_L``    227.610, 108.810
   ``hold13821``      ``BUFx2_ASAP7_75t_L``    169.722, 134.190
   ================== ======================== ====================

The endpoints below the margins at the first extraction, with the flow's own extraction before
and after the ECO, are listed below (ps).

.. table::

   =============================================================== ============== ==============
   Endpoint                                                        Setup, SS      Hold, FF
   =============================================================== ============== ==============
   ``u_ghash_unit.z[70]``                                          -15.1 -> 39.3  137.5 -> 130.1
   ``u_ghash_unit.result_value[70]``                               -11.8 -> 41.5  140.1 -> 134.4
   ``u_record_builder.group_data[14]``                             -1.1 -> 35.9   71.3 -> 68.4
   ``u_ghash_unit.y_value[28]``                                    -0.3 -> 57.7   24.3 -> 24.1
   ``u_ghash_unit.y_value[29]``                                    3.0 -> 42.3    20.5 -> 19.2
   ``u_record_builder.group_data[6]``                              3.7 -> 41.7    65.1 -> 62.6
   ``u_ghash_unit.y_value[0]``                                     4.1 -> 54.8    28.5 -> 27.7
   ``u_context_controller.lay_sequence[51]`` (SI)                  772.0 -> 750.6 4.0 -> 14.1
   ``u_context_controller.u_keystream.g_entry[3].value[25]`` (SI)  809.8 -> 790.2 4.9 -> 15.0
   ``u_context_controller.u_keystream.g_entry[7].value[48]`` (SI)  812.7 -> 791.7 5.4 -> 16.3
   =============================================================== ============== ==============

The new route moved the worst setup path to another endpoint of the GHASH digit loop
(``u_ghash_unit.y_value[98]``, +7.4 ps), which the second pass of swaps left alone since it was
above its 5 ps margin. The sign-off run printed the lines below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS tls_record_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

R13's figures are listed below next to R12's. The worst setup and hold paths of each mode and
corner are in ``r13_worst_paths.txt``.

.. table::

   ============================== ==================== ====================
   Figure                         R12                  R13
   ============================== ==================== ====================
   setup, SS                      +11.4 ps             +7.4 ps
   hold, SS / TT / FF             +17.7 / +11.6 / +4.0 +15.1 / +11.5 / +6.7
   pins over the slew limit       0                    0
   worst clock pin slew, TT       51.8 ps              50.6 ps
   clk skew, SS / FF              75.2 / 58.1 ps       74.5 / 55.4 ps
   IR drop, VDD / VSS             1.46% / 1.72%        1.46% / 1.72%
   die area                       37,287.8 um²         37,287.8 um²
   cell area                      10,634 um²           10,636 um²
   placed cells                   73,188               73,199
   wire length                    575,594 um           575,677 um
   power (workload)               74.9 mW              74.9 mW
   route ECO step                 103 s, 2.6 GB        2,737 s, 32.5 GB
   ============================== ==================== ====================

The project's own checks passed on R13: the scan shift of all nine chains, the four-state reset
simulation, the SLVT share (3.94%), the floorplan and outline check, the clock report and the
views check.

3. Views and the release run
============================

R13's ``make signoff`` built the views with the code of its commit, in which OpenSTA timed none
of the registers behind clock gates in the shift mode (the gates' test input is held at 1
there). Commit 25e0969 holds that input at 0 in the own sessions of the shift views, the views
check and the clock report, and its ``make views``, ``make views-check`` and ``make clock-report``
were run by hand on R13's final database. The shift views then time 634 port slacks at each
corner (192 before) within 0.44 ps of the flat design, and the shift clock report reaches all
10,494 ``clk`` pins (1,198 before), with the same insertion and skew as the functional mode.
``make views-check-fault VIEWS_FAULT_MODE=shift`` failed the check on the writer's own models,
as it must. The LEF and the four Liberty files of these views were committed in ``views/`` with
the views comparison (``[[rebuilt]]``), and R13's ``build/views`` was replaced by them.

The release run, ``signoff run signoff/tls_record_engine.toml --release`` on commit 25e0969 with
R13's build, printed the line below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tls_record_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is commit 25e0969. The commits after it up to 3dc5a6a change documents only; the later ones, which add the scratch route of the route ECO behind a setting that is off, are recorded in ``closure_r15.rst``.

4. Not done
===========

The route ECO does not route the changed nets alone. Every net is routed again, which costs one
detailed route and moves the slack of unchanged paths (setup +7.4 ps against +11.4 ps with the
swaps alone on the same design). Keeping the old wires needs a route that does not renew the pin
access of untouched pins, which was not found (trial E8). The own checks of commit 25e0969 that
differ from R13's commit (the views and the clock report in the shift mode) ran on R13's build
by hand, not inside a ``make signoff`` of that commit. The clock gate trial (``clock_gates_trial.rst``)
stopped at the tree stage and was not routed.
