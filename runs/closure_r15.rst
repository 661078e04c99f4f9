.. ------------------------------------------------------------------------------
.. closure_r15.rst    route ECO that routes only what changed, runs R15 and R16
.. ------------------------------------------------------------------------------

=================================================================
Route ECO That Routes Only What Changed, Runs R15 and R16
=================================================================

1. The route of the changed nets
================================

Up to run R13 the route ECO routed every net again from the kept global routes after its
repair with new cells: a second detailed route of the whole design (2,737 s and 32.5 GB in
R13), which also moved the slack of paths that the repair had not touched (setup +7.4 ps in R13
against +11.4 ps after R12's swaps alone). Two routes of the changed nets beside the old wires
in the ECO's own database had stopped with DRT-1231 on flops that the repair had not touched
(trials E8 and E10, ``route_eco_trials.rst``).

The ECO now routes the changed nets in a scratch session (``flow/route_eco_scratch.tcl``,
``flow/route_eco_scratch.py``; specification section 11.2). The repaired design is written as
DEF without the changed nets' wires; a second OpenROAD process reads it, removes the wires of
every signal net that crosses a changed cell on M1 to M3 (its outline grown by 0.1 um, clock
nets excepted), and holds every other signal net as a special net whose segments, vias and
rectangles are special wiring. The global and detailed routers then route only the listed nets
and see every held wire as a fixed shape. No old wire has to be reconnected to a pin. The
routed nets' wires are copied into the ECO's database path by path, and
``scripts/route_eco_check.py`` compares the wires of every signal net shape by shape with the
scratch route (routed nets) or with the database before the ECO (every other net). Any failure
of the scratch session, the copy or the check leaves the full route of R13 as the fallback.

2. Run R15
==========

R15 ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
d9c0757, from 02:37 to 05:46 UTC (sign-off verdict), on an otherwise idle machine. The detailed
route took 4,197 s (29.2 GB). The ECO's first extraction read the same slacks as R13's (setup
-15.1 ps, hold +4.0 ps, the same ten endpoints below the margins), and the repair made the same
58 swaps and the same 11 new cells at the same places (``closure_r13.rst``). The ECO's report
gives the lines below.

.. code-block:: text

   ECO cells: 11 new, 0 resized, 0 moved, 0 removed
   ECO nets with changed pins: 18
   route_eco_scratch: 108 nets with wires across the 11 changed cells taken up
   route_eco_scratch: 73096 nets held as special wiring (1360640 shapes), 126 nets to route
   route_eco_scratch: detailed route ended with 0 violations
   ECO scratch route: 126 nets routed in 502 s
   route_eco_check: PASS: 126 routed nets equal to the scratch route, 73134 other signal nets with their wires unchanged
   worst slack max 11.4
   worst slack min 6.4

The fill step, with the ECO, took 885 s (12.4 GB) against R13's 2,737 s (32.5 GB). The sign-off
run printed the lines below.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 539 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um, ...
   FAIL  drc          2 of 6 items passed
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 60 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      5 of 12 items passed
           fail rules/Corner_Spacing/M2: 7, M3: 38, M4: 2
           fail rules/Min_Area/M2: 146, M3: 29, M4: 65, M5: 16
   SIGNOFF FAIL tls_record_engine (not signed off): 24 passed; failed: routing, drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack among them (setup +11.4 ps at SS, hold +6.4 ps at FF). The
cause was in the copy: the Tcl interface gives a rectangle's offsets only through references,
and the copy read the wire's shape at the rectangle's index instead, which is empty, so each of
the router's rectangles (patches) became an empty rectangle at the origin. The min-area and
enclosure markers lie where patches are missing. The scratch session had also held the other
nets without their patches, since the path iterator that read their shapes leaves rectangles
out, and the corner-spacing markers each lie between a routed net and another net. The wire
check had passed, because it read the shapes through the same iterator.

Commit 265a2ed reads each rectangle's offsets from the wire's data at its index, in the copy,
in the held wiring of the scratch session and in the check. The check as now written fails on
R15's database:

.. code-block:: text

   route_eco_check: FAIL: routed net _001389_: wires differ from the scratch route

R15's project checks after the sign-off run were stopped in the scan shift simulation, since
the design had failed sign-off; none of them was judged on R15.

3. Run R16
==========

R16 ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on commit 265a2ed in R15's build
folder, from 06:12 to 07:35 UTC (sign-off verdict). The flow's content stamps of every stage
up to the detailed route were unchanged, so those stages were not run again; the ECO, the final
stage, the views and the sign-off run were. It is therefore not a run from a clean checkout.
The ECO made the same repair as in R15 and routed the same 126 nets: six router passes (604,
21, 2, 1, 1 and 0 violations), 515 s for the scratch session, 914 s and 12.0 GB for the fill
step, the wire check passing on 126 routed and 73,134 held nets, setup +11.3 ps and hold +6.4 ps
in the flow's extraction. The sign-off run printed the lines below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (224.27, 46.58), (222.68, 44.22)
           fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (162.85, 65.54), (162.82, 65.54), (14.07, 108.33) and 10 more
   FAIL  routing      5 of 8 items passed
           fail rules/Corner_Spacing/M2: 5, M3: 42, M4: 1
   SIGNOFF FAIL tls_record_engine (not signed off): 25 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The patches are now in place: the GDS holds every shape of the database, and the min-area and
enclosure markers are gone. Every other check passed; slack read setup +11.3 ps at SS and hold
+6.4 ps. Of the 48 corner-spacing markers of the routing check, 47 lie between a routed net and
a held net, and one between two held nets 3 um from the new buffer ``wire13813``. The scratch
session's router had ended with no violation, so it does not report this rule against the held
special wiring, and the scratch route is not clean at sign-off. The ECO stage therefore keeps
the full route of R13 as its default (``tls_eco::route_scope`` ``full``), with the scratch
route behind ``changed``. A fourth way, not tried: hold the other nets as regular routed nets
in the scratch session, as fixed wires that the router checks but does not move, or check the
routed nets' surroundings after the copy and widen the set of taken-up nets.

The project's own checks were run by hand on R16's final database while its sign-off run was
going: the scan shift of all nine chains, the four-state reset simulation, the SLVT share
(3.94%) and the floorplan and outline check passed. The clock report and the views check were
not run on R16: the run was stopped after the sign-off verdict, since the design had failed
sign-off.

4. Figures
==========

.. table::

   ============================== ==================== ==================== ====================
   Figure                         R13 (full route)     R15 (scratch route)  R16 (scratch route,
                                                                            patches copied)
   ============================== ==================== ==================== ====================
   sign-off verdict               PASS, 28 passed      FAIL: routing, drc,  FAIL: routing, drc
                                                       lvs
   setup, SS (sign-off)           +7.4 ps              +11.4 ps             +11.3 ps
   hold, worst corner (sign-off)  +6.7 ps              +6.4 ps              +6.4 ps
   nets routed by the ECO         73,204               126                  126
   ECO stage (fill step)          2,737 s, 32.5 GB     885 s, 12.4 GB       914 s, 12.0 GB
   routing check markers          0                    303                  48
   deck markers judged            0                    68                   15
   wire length                    575,677 um           575,627 um           575,629 um
   power (workload)               74.9 mW              74.9 mW              74.9 mW
   ============================== ==================== ==================== ====================

The engine stays signed off by run R13 (clean checkout of bc7bad1) and release 1.1 (commit
25e0969, ``closure_r13.rst``); neither R15 nor R16 changes that.
