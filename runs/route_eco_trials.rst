.. ------------------------------------------------------------------------------
.. route_eco_trials.rst    repair trials on routed databases
.. ------------------------------------------------------------------------------

=================
Route ECO Trials
=================

1. Purpose
==========

Run R7 missed setup by 12.7 ps, hold by 7.3 ps and the slew limit at 32 pins, all after
extraction of the routed wires. The trials below ran ``flow/route_eco.tcl`` as the fill step's
hook on a copy of R7's detailed-routed database (``5_2_route.odb``), with six threads, to find a
repair that needs no new run of the detailed router from scratch. They decided the content of
the ECO stage of run R8.

2. Trials
=========

The trials are listed below. E1 to E3 repaired with new cells and routed the touched nets again,
E4 routed one net again and changed nothing else, and E5 repaired by threshold-voltage swaps
alone.

.. table::

   ===== ============================================= ==============================================
   Trial Change                                        Result
   ===== ============================================= ==============================================
   E1    incremental global routing started before     stopped with GRT-0703 (no segment connects to
         the repair                                    the pin position) at the end of setup repair
   E2    a full global route first, then incremental   the global router skipped every net with wires
         global routing                                (0 nets routed) and stopped again with GRT-0703
   E3    repair without incremental global routing;    77 new and 11 resized cells; 523 nets routed
         wires of 446 changed and neighbouring nets    globally; the detailed router reported 941,252
         removed, then global and detailed routing     violations 30% through its first pass (31 GB);
                                                       stopped
   E4    only the wires of one scan net removed, then  the detailed router stopped 20% through its
         global and detailed routing                   first pass with DRT-1231 on the SE pin of an
                                                       untouched flop (20 GB)
   E5    LVT cells on the data paths of endpoints      one pass swapped 296 cells; setup at the slow
         below 5 ps at the slow corner swapped to      corner went from -12.66 ps to +6.21 ps, hold
         their SLVT twins, no other change             unchanged (-7.50 ps at SS, -6.73 ps at FF);
                                                       91 s in all
   ===== ============================================= ==============================================

3. Findings
===========

On this database the resizer's own threshold-voltage move stopped the session with a
segmentation fault in the global router's callback (``GRouteDbCbk::instItermsDirty``), so E5
swaps masters by script along the worst path of each endpoint. A flavour swap keeps the outline
and the pins, so the wires stand as they are, and the ECO stops with an error if any other
change appears (``make eco-footprint-test`` shows that check passing a flavour swap and failing
a change from ``BUFx2`` to ``BUFx4``).

Hold and slew repair need new cells, and those need routing. The incremental detailed route
that this needs did not work in E3 and E4, so the ECO stage of run R8 holds the swaps of E5
only, and the repair with new cells stays in the script, switched off. The extraction of E1 to
E5 read the same worst setup slack at the slow corner as R7's sign-off run (-12.66 ps against
-12.7 ps).

Every trial above extracted in the same session that later wrote the database. That was found
only on run R8, whose ECO (E5's swaps) left 31,468 routing markers at sign-off where its
detailed route had ended with none: ``extract_parasitics`` rewrites the wires of the database
that it reads. On R8's detailed-routed database, the wires of the first 2,000 nets held 176,575
entries before extraction and 33,768 after it. The ECO now extracts in a second OpenROAD process
from the database on disk, and the fill step's output then keeps all 3,386,242 wire entries of
its input. E3's 941,252 violations may well have the same cause, since its router read wires
that the extraction had rewritten; that was not tried again.

A trial of the repair with new cells on R8's routed database (the split of the one far clock
leaf, 7 slew buffers, 30 hold buffers, 431 nets routed again globally) stopped before its
detailed route: ``insert_buffer`` refused with EST-0104 (inconsistent parasitics state) after the
extracted wires had been read again over the placement estimate. With the split moved ahead of
that read, the trial reached the global route of the 431 nets and was stopped there, since its
database held wires rewritten by the extraction as well.

Trial E7 then ran the repair with new cells on R8's detailed-routed database once more, with the
extraction in its own process and the pin access computed ahead of the detailed route and kept
(``pin_access``, then ``detailed_route -no_pin_access``). It split the one far clock leaf, put in
7 slew buffers and 30 hold buffers (72 new cells in all, none resized or moved) and routed 431
nets again globally. Its detailed route stopped with no DRT-1231, and read no violation 10% and
20% of the way through its first pass and 766 at 30% (10 min 40 s, 26.8 GB). It was stopped
there to leave the memory to run R10's detailed route, so whether the router clears those
violations in its later passes is not known.

Trial E8 ran the repair with new cells once more, on run R9's detailed-routed database (commit
b045803 plus the ECO's list of changed cells), with six threads on a machine shared with two
global-route trials. The repair found 6 slew misses, no setup miss and 77 hold endpoints, and put
in 72 cells (the far clock leaf's ``BUFx12``, 7 slew buffers, 30 hold cells and the rest), none
resized or moved. Its detailed route read no violation at 10% and 20% of the first pass and 766
from 30% to 50%, in the router's incremental mode, which leaves every net that still has wires
alone for three passes. It then stopped 22 min 36 s into the step (28.7 GB peak) with

.. code-block:: text

   [ERROR DRT-1231] Pin u_record_builder.u_output.g_entry\[4\].entry\[56\]$_DFF_P_/SE does not have access point

on a flop that the ECO had not changed, although the pin access had been computed ahead of the
route. The hold cells were ``HB4xp67``, which the flow bars, since the fill step had not read the
flow's list of cells to leave alone; the script now sets it before the repair. At about 25
minutes a pass, the incremental route costs about as much as the first passes of a full route,
so the repair with new cells stays switched off, and the misses that it would repair are
attacked before routing instead (run R11).

Not tried: the global router's incremental mode on a database whose guides the detailed router
had written back (``-save_guide_updates``), and destroying the wires of the nets on pins that
report DRT-1231 and routing again.

Trial E9 ran the repair with new cells on run R12's detailed-routed database (commit b36c73b)
with the script of the ECO stage that ``make signoff`` now runs, at 12 threads on an otherwise
idle machine. It differs from E8 in its route. The nets whose pins changed get their wires
removed and are routed globally, and then the wires of every signal net are removed, so that the
detailed router routes the whole design again from the global routes that the database keeps,
with the main route's settings. No old wire then needs a new access point, and the router works
as in the main route. The first attempt stopped at once with EST-0104 (inconsistent parasitics
state) in ``repair_design``, because the threshold-voltage swaps had been made after the
extracted wires were read over the placement estimate. The swaps now come before the estimate.

.. code-block:: text

   ECO endpoints below the margins (setup 5 ps, hold 6 ps) before repair: 10
   VT pass 1: 7 endpoints below 5.0 ps at slow, 58 cells swapped
   [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO cells: 11 new, 0 resized, 0 moved, 0 removed
   ECO nets with changed pins: 18
   [INFO GRT-0014] Routed nets: 18
   ECO wires destroyed ahead of detailed routing: 73204
   ECO detailed route: 0 violations

The flow's own extraction of the wires before and after the ECO reads as follows.

.. table::

   ======================================= =============== ===============
   Figure (flow extraction, SS and FF)     Before (R12)    After (E9)
   ======================================= =============== ===============
   Worst setup slack                       -15.1 ps        +7.4 ps
   Setup TNS                               -28.4 ps        0
   Worst hold slack                        +4.0 ps         +6.7 ps
   Endpoints below 5 ps setup, 6 ps hold   10              0
   New cells                               0               11
   Router violations                       0               0
   Fill step time, peak memory             103 s, 2.6 GB   2,922 s, 31.4 GB
   ======================================= =============== ===============

The detailed route took five passes and about 45 minutes, as the main route of R12 did. The
setup slack of +7.4 ps is 4 ps below R12's sign-off figure after its swaps alone (+11.4 ps);
the new route moved the worst path to another endpoint, and the second pass of swaps found none
below its 5 ps margin. E9 was not taken to sign-off; run R13 judges the same script from a clean
checkout.

Trial E10 ran the repair of the ECO stage on run R13's detailed-routed database (commit
2148604, equal byte for byte to R12's) at 12 threads on an otherwise idle machine, with a route
of the changed nets alone in place of the full route of E9. The nets whose pins changed and
their neighbours lost their wires: every signal net on a pin of a cell within 1 um of a new
cell, or with a global route on M1 to M3 across that box. That gave 18 changed and 997
neighbour nets (1,004 with wires), which the global router routed again (``Routed nets:
1015``), while the other 72,200 nets kept their wires and guides. The detailed router then ran
in its incremental mode beside the old wires. On DRT-1231 the script removed the wires of the
net named in the message and started the detailed route again, up to three times, as the
sign-off tool's notes suggest for such a stop.

.. code-block:: text

   ECO neighbour nets within 1.0 um of a changed cell: 997
   ECO wires removed ahead of global routing: 1004
   [INFO GRT-0014] Routed nets: 1015
   [ERROR DRT-1231] Pin u_record_builder.p1\[22\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_record_builder.group_valid$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_record_builder.p1\[29\]$_DFF_P_/D does not have access point

Each attempt stopped at the start of the router's third pass, on another pin of a flop that the
ECO had not touched, 40 um or more from the nearest new cell and 31 um from the nearest swapped
cell. The attempts are listed below.

.. table::

   ======== ====================== ====================== ========== ========================
   Attempt  Pass 1 (violations)    Pass 2 (violations)    Time       Stopped on
   ======== ====================== ====================== ========== ========================
   1        3,812, 10 min 9 s      561, 10 min 15 s       23 min     ``p1[22]`` SI
   2        4,397, 13 min 13 s     1,144, 12 min 57 s     32 min     ``group_valid`` SI
   3        4,959, 12 min 47 s     1,705, 12 min 39 s     33 min     ``p1[29]`` D
   ======== ====================== ====================== ========== ========================

In the router's source, DRT-1231 is raised where a routing worker takes a pin from a net's
existing wires and none of that pin's access points lies inside the worker's box. Old wires
that end on a pin at a point which the new session's pin access does not offer there would
give it; this reading was not confirmed on the database. Removing the wires of one net per
attempt mended only the pin that was met, every attempt cost two full passes, and the
violations of the first pass grew from attempt to attempt. After 1 h 28 min of detailed
routing the script removed every wire for the full route of E9, and the trial
was stopped there, since that step is already judged by R13. The ECO stage keeps E9's route
from the kept global routes, which ends in bounded time (five passes, 45 min in R13) with no
violation.

Not tried: a route of the changed nets in a scratch session in which every other net is held
as special wiring, with the result spliced back into the database.

Trial E11 is the route of the changed nets in a scratch session, which ``flow/route_eco.tcl``
now runs (``flow/route_eco_scratch.tcl`` and ``flow/route_eco_scratch.py``). The ECO writes the
repaired design as DEF with the changed nets' wires removed. A second OpenROAD process reads it,
removes the wires of every signal net with a wire on M1, M2 or M3 across a changed cell's
outline grown by 0.1 um (clock nets excepted), and turns every other signal net with wires into
a special net whose shapes are special wiring, segment by segment and via by via. The global
and detailed routers then route only the listed nets and treat every held wire as a fixed
shape, as they treat the supply grid. No old wire has to be reconnected to a pin, which is
where DRT-1231 came from in E8 and E10. The session fails unless its detailed route ends with
no violation and every listed net is routed. The ECO then copies the routed nets' wires into
its own database path by path (layers, vias, rules and rectangles by name), and
``scripts/route_eco_check.py`` compares every signal net's wires shape by shape: each routed
net must equal the scratch route, and every other net its wires before the ECO. Any failure on
that way leaves the full route of E9 as the fallback.

The method was first run on the flow's small example block (``gcd``, routed with two threads),
with four new buffers, by ``make eco-scratch-test``: 8 changed and 22 neighbour nets routed
with no violation in about 30 s, the check passing (30 routed nets equal to the scratch route,
415 other nets unchanged), and the check failing when given the database from before the
change as the result (``routed net _046_: wires differ from the scratch route``). The check also
fails on a missing database.

On the full design it ran in run R15's ``make signoff`` (clean checkout of commit d9c0757). The
ECO's first extraction read the same slacks as in R13 (setup -15.1 ps, hold +4.0 ps, the same
ten endpoints below the margins), and the repair made the same 58 swaps and the same 11 new
cells at the same places (``closure_r13.rst``), so only the route differs.

.. code-block:: text

   ECO cells: 11 new, 0 resized, 0 moved, 0 removed
   ECO nets with changed pins: 18
   route_eco_scratch: 108 nets with wires across the 11 changed cells taken up
   route_eco_scratch: 73096 nets held as special wiring (1360640 shapes), 126 nets to route
   [INFO GRT-0014] Routed nets: 126
   route_eco_scratch: detailed route ended with 0 violations
   ECO scratch route: 126 nets routed in 502 s
   route_eco_check: PASS: 126 routed nets equal to the scratch route, 73134 other signal nets with their wires unchanged

.. table::

   ================================================ ==================== ====================
   Figure                                           Full route (R13)     Scratch route (R15)
   ================================================ ==================== ====================
   Nets routed again in detail                      73,204 (every net)   126
   Detailed route passes, violations after pass 0   5, 0 at the end      6: 570, 22, 5, 1,
                                                                         1, 0
   Detailed route time (12 threads)                 about 45 min         5 min 28 s (pin
                                                                         access 2 min 5 s)
   Scratch session in all                           n/a                  502 s, 12.1 GB peak
   ECO stage (fill step) in all, peak memory        2,737 s, 32.5 GB     885 s, 12.4 GB
   Setup after the ECO, flow extraction             +7.4 ps              +11.4 ps
   Hold after the ECO, flow extraction              +6.7 ps              +6.4 ps
   ================================================ ==================== ====================

Setup keeps R12's figure after its swaps alone (+11.4 ps), since the wires of every path that
the ECO did not touch stay as routed.

R15's sign-off run then failed routing, drc and lvs. The copy had written each of the router's
rectangles (patches) as an empty rectangle at the origin: the Tcl interface gives a
rectangle's offsets only through references, and the wire's shape at a rectangle's index,
which the copy read instead, is empty. The sign-off command found 539 shapes of the database
missing from the GDS, all at 0, 0 on M2, 256 min-area markers on M2 to M5 and 60 enclosure
markers of V1 by M2 where the patches were missing, and 47 corner-spacing markers on M2 to M4,
each between a routed net and another net. The scratch session had also held the other nets
without their patches, since the path iterator that read their shapes leaves rectangles out,
so the router did not see those patches either. The wire check had passed, because it read the
shapes through the same iterator.

Commit 265a2ed reads each rectangle's offsets from the wire's data at its index, in the copy,
in the scratch session's held wiring and in the check. The check as now written fails on R15's
database (``routed net _001389_: wires differ from the scratch route``), and ``make
eco-scratch-test`` passes with the rectangles compared (the example block's 30 routed nets
hold 109 of them). Run R16 judged the corrected ECO (``closure_r15.rst``): the GDS then held
every shape and the min-area and enclosure markers were gone, but sign-off still failed routing
and drc on 48 corner-spacing markers (15 in the layout deck) on M2 to M4, 47 of them between a
routed and a held net. The scratch session's router had ended with no violation, so it does not
report this rule against held special wiring. The ECO stage keeps the full route of E9 as its
default (``tls_eco::route_scope`` ``full``), with the scratch route behind ``changed``.

Not tried: holding the other nets in the scratch session as regular routed nets that the router
checks but may not move, or checking the routed nets' surroundings after the copy and taking up
more nets.
