# tls_record_engine

An AES-128-GCM record encryption engine for TLS 1.3, hardened as one flat macro on the ASAP7
PDK at 1.0 GHz. It takes plaintext and TCP segment descriptors of up to 256 interleaved sessions
on its west edge, cuts the plaintext into records, encrypts and tags them (FIPS 197, NIST SP
800-38D, RFC 8446 sections 5.2 and 5.3), and sends the records packed into segments on its east
edge, with a fixed latency for every ciphertext beat and every tag. Configuration is over APB on
the south edge. The design holds three AES cores, a 32-bit digit-serial GHASH unit, the record
builder, the context controller with five 256x128 context banks and the key table with two
256x128 key banks.

![Routed layout of run R13](runs/images/routed_r13.png)

Routed layout of run R13: SRAMs (grey boxes) in the north row, and the flops of each unit in its
colour: AES cores red, GHASH unit blue, record builder green, context controller orange, APB
registers purple. Gates, buffers and fillers, which flat synthesis and the flow name without a
unit, are not drawn.

## Targets and results

The figures below come from run R13, `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a
clean checkout of commit `bc7bad1` (`runs/closure_r13.rst`), its whole sign-off run and the
project's own checks on its final netlist and database. Timing is at SS (0.63 V, 100 C) and FF
with 5% OCV, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty, propagated clocks and
extracted parasitics. R13 printed SIGNOFF PASS, and its own checks passed.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup met at SS | worst setup slack +7.4 ps at SS in func (GHASH digit loop); met in both modes at every corner | sign-off, R13 |
| Hold at SS and FF | no violation | +15.1 ps at SS, +11.5 ps at TT, +6.7 ps at FF | sign-off, R13 |
| Slew, load, fanout | Liberty limits (320 ps slew) | met at every pin in both modes and all corners | sign-off, R13 |
| Clock pin slew | 60 ps at TT | 50.6 ps worst of 10,850 clock pins | sign-off, R13 |
| Block interval within a record | 4.0 cycles | 4.000 cycles | bench run `workload` |
| Cipher latency, fixed | at most 7 cycles | 5 (minimum 5) in every run without east back-pressure | bench |
| Tag latency, fixed | at most 15 cycles | 15 (minimum 15) in every run without east back-pressure | bench |
| Static IR drop | at most 3% per rail | VDD 1.46% (10.2 mV), VSS 1.72% (12.0 mV), fed over the M9 supply pins, SRAMs at 4 mW | sign-off, R13 |
| SLVT share | at most 28% of cells | 3.94% | `make slvt-share`, R13 |
| Starting utilization | 52% | 52.1% (18,601 um2 synthesized with SRAMs / 35,673 um2 core) | `make check-final`, R13 |
| Outline | 1.5:1, long side west-east; die at most 37,600 um2 | core 231.4 x 154.2 um (1.501), die 235.5 x 158.3 um (37,287.8 um2) | `make check-final` and sign-off, R13 |
| Size | about 50,000 cells, 7 SRAMs | 61,127 logic cells synthesized (65,195 with buffers and ties), 73,199 placed with tree, hold and ECO buffers, 7 SRAMs | sign-off, R13 |
| Routing, DRC, LVS, antennas | clean | router 0, DRC 0 outside stock-block classes, LVS trace clean; antenna not applicable (no rules in the kit) | sign-off, R13 |
| Power (workload) | reported | 74.9 mW (SRAMs 47.7 mW) | sign-off, R13 |
| Clock insertion and skew | reported | clk at SS 348 / 388 / 422 ps (min / mean / max), skew 75 ps; at FF 204 / 237 / 260 ps, skew 55 ps; the same in both modes | `make clock-report`, R13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | sign-off, R13 |

`AES_CORES` is 3. Synthesis gave 59,101 cells with two cores, 65,641 with three and 72,567 with
four. Two cores miss the block rate and cannot hold the fixed tag latency on runs of one-beat
records (review finding SP-7), so three cores, the nearest count that meets the targets, are
used. The design is about 27% larger than the planned 50,000 cells, mostly in the record builder
and the context controller (`runs/synthesis_first.rst`).

There is one level, so flat timing across a hierarchy does not apply: the block's own timing
in both modes at both corners is its whole timing.

## RTL freeze

The RTL is frozen at commit `569eae9`. Later RTL changes need a reason from a report, a review or
a failing test. One change since: a SESSION_READ result is loaded into `DATA0` to `DATA3` when
the command finishes, with `BUSY`, instead of when the acknowledge arrives, after the `commands`
run with `apb_pclk` sliding against `clk` read the result while `BUSY` was set (commit `d2506db`).

## Release 1.2

Release 1.2 is functional ECO 1: 256 key-installed flags, and a `SESSION_SETUP` on a handle not
installed since the last core reset ends with `ERROR` (interface change below). It is made on
release 1.1's final database, so that release 1.1 still rebuilds exactly and stays signed off.
The RTL, testbench, model and case changes are patches in `eco/` that `make` applies to a copy
under `build/eco1/src`. The copy is synthesized with the release's settings, and
`eco/eco1_insert.py` copies the changed registers' cones into the released database, sweeps the
dead gates, places only the new cells, gives the new flops 17 new leaf buffers of the register
tree and stitches 32 or 33 of them into each `clk` chain. The release's route ECO then repairs, routes
and fills (specification section 11.3, `runs/eco1_r18.rst`). It has its own sign-off
configuration, `signoff/tls_record_engine_eco1.toml`, with the same limits, a `[frozen]` table
whose start is release 1.1's final database, and its own targets. The `commands` run carries the
new rule, and `make eco1-rule-on-release` shows that it fails on release 1.1's RTL.

Release 1.2 is not declared: the ECO is not signed off. Run R19, `make eco1-signoff` of
`a08f3dc` on the final database of run R17 (release 1.1 rebuilt), reached the GDS with a clean
route and printed SIGNOFF FAIL, failing slack, electrical, frozen, goals and equiv. Its figures
beside release 1.1's (R17, equal to R13's) are listed below.

| Figure | Release 1.1 (R17) | ECO 1 (R19) |
|---|---|---|
| Setup at SS | +7.4 ps | -87.1 ps, 3 endpoints (key handle through the flags' read to `command_state`) |
| Hold at FF | +6.7 ps | -5.8 ps, 2 scan inputs of new flops |
| Slew | met | 40 inputs of new gates over 320 ps, worst 355.1 ps |
| Cells | 73,199 placed | 1,336 added, 13 removed, 4 resized, 1 moved (frozen figures) |
| Die | 37,287.8 um2 | 37,287.8 um2, outline, pins and pin order unchanged |
| Power, IR drop | 74.9 mW, VSS 1.72% | 75.6 mW, VSS 1.72% |
| Clock at SS | skew 74.5 ps, max 422.3 ps | skew 79.4 ps, max 427.3 ps (a new flop) |
| Routing, DRC, LVS | clean | clean |
| Equivalence | proved | 384 GHASH registers undecided against the new synthesis; `rtl` and `gatesim` pass |

The scan shift through all nine chains with the new flops, the four-state reset simulation, the
SLVT share (4.26%), the floorplan check and the views check passed on R19, and its LEF view
equals release 1.1's. Since R19, the flag of the command's handle is read into a flop and
tested in the first cycle of the setup's drain, the new cells are legalized with 2 sites of
padding (R19 used 8, R18 none and could not be routed), and the new flops are split evenly over
leaves and chains. On the placement estimate the ECO's worst setup is then +5.8 ps, against
-441.4 ps in R19's placement. No routed run, no sign-off and no release run has used these
changes, and the ECO's views and `runs/signoff.csv` row are not committed yet
(`runs/eco1_r18.rst`).

## Interface change of release 1.2

Release 1.2 changes the interface of release 1.1. The engine keeps a key-installed flag for each
of the 256 key handles, which `KEY_INSTALL` sets and every core reset (`rst_n`) clears, and a
`SESSION_SETUP` on a handle whose flag is clear ends without draining, with
`CMD_STATUS.ERROR`, and changes nothing. Installed keys therefore no longer survive a core reset, although the key banks keep
their contents. After every core reset, chip software must install every key handle again
before it sets a session up on it, and a setup that ends with `ERROR` means that its handle is
not installed. An APB reset alone leaves the flags as they were. Ports, registers, the other
commands, descriptors, latencies and the block rate are those of release 1.1 (TLS Record Engine
Integration Notes, section 8, and TLS Record Engine Interface Behaviour, section 6).

## Release 1.1

Release 1.1 is commit `25e0969`. Its design and flow are those of commit `bc7bad1`, from whose
clean checkout run R13's `make signoff` reached the GDS, printed SIGNOFF PASS and passed every
project check; `25e0969` adds the views of R13 built by its own `make views` (shift-mode timing
through the clock gates), the views comparison, the clock gate trial's hook (off, shown not to
change the tree) and documents. The release run, `signoff run signoff/tls_record_engine.toml
--release` on `25e0969` with R13's build, printed SIGNOFF PASS: 30 passed (rebuilt and record
among them); frozen, antenna, levels and faults not applicable. The commits after `25e0969`
add a route of only the changed nets to the route ECO, behind the setting
`tls_eco::route_scope` whose default, `full`, keeps R13's route, with its wire check, its test
on a small block (`make eco-scratch-test`) and documents, and then ECO 1, which changes no file
of release 1.1's flow stages. Run R17, `make signoff` of `a82d875` in the build folder of R15's
clean checkout (equal content stamps up to the detailed route), reproduced R13's figures and
printed SIGNOFF PASS; runs R15 and R16 ran the other route setting and failed sign-off
(below).

Release 1.0 was commit `627d568`. Its design and flow are those of commit `b36c73b`, from whose
clean checkout run R12's `make signoff` reached the GDS, printed SIGNOFF PASS and passed every
project check; `627d568` adds R12's hand-off LEF and Liberty views and the documents. The release
run, `signoff run signoff/tls_record_engine.toml --release` on `627d568` with R12's build, printed
SIGNOFF PASS: 30 passed (rebuilt and record among them); frozen, antenna, levels and faults not
applicable.

## Closed and open

Release 1.1 is signed off: run R13, `make signoff` from a clean checkout of commit `bc7bad1`,
reached the GDS and printed SIGNOFF PASS, and the project's own checks passed on it. Run R17
rebuilt it as the start of ECO 1 with R13's figures, SIGNOFF PASS and passing own checks
(`runs/eco1_r18.rst`). Release 1.2, ECO 1, is not signed off and not released (section Release
1.2 above).

Closed: specification (`doc/specification.rst`), interface behaviour (`doc/interface.rst`),
review table (`doc/design_review.rst`), integration notes for the chip team
(`doc/integration.rst`), reference model and the Murphi model of the context pipeline
(`doc/model.rst`), the complete RTL, unit tests, the system testbench with its runs (among them
resets from a random start of every register and memory, resets in each cycle of each crossing
handshake, and `apb_pclk` sliding through every phase of `clk`), the proof that mutant 5 is
silent (`make mutant-proof`), constraints for both modes, and the flow from synthesis to GDS
with the project's own floorplan, pins, power grid, scan insertion and stitching, clock tree
steps (gated roots beside their gates, leaf buffers at their sinks, far sinks split off, branch
balance, SRAM clocks on the register tree, chains reordered by clock leaf, delay buffers at the
chain heads), a fanout limit and hold margins ahead of routing, and a route ECO on the extracted
wires (specification section 11.2). The ECO swaps threshold-voltage flavours for setup, then
repairs slew, setup and hold (6 ps margin) with new cells, places only those and routes the
design again from its kept global routes; in R13 it swapped 58 cells, added 8 slew and 3 hold
buffers, routed with no violation and took setup from -15.1 ps to +7.4 ps and hold from +4.0 ps
to +6.7 ps (flow extraction). On R13 the sign-off command passes lock, design, bench, coverage
(99.5% of lines, 99.3% of branches), mutants (27 of 30 and 18 of 20 caught), gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals (28
checks), and `signoff/pending` is empty. The scan shift simulation (9 chains), the four-state
reset simulation, the SLVT share, the floorplan check and the clock report pass on R13; the
first four were each seen to fail on a bad input. Coverage and mutants run in CI.

The hand-off views (`make views`: GDS, LEF, Liberty of both modes at SS and FF, netlists with
and without supplies, SPEF per corner and SDC per mode) in `views/` were built by `make views`
of commit `25e0969` from R13's final database, and the sign-off configuration compares them with
the views that `make views` builds (`[[rebuilt]]`). R13's own commit left that comparison out,
because the committed views were then still R12's. `make views-check` timed every port through
the Liberty views within 0.44 ps of the flat design, 1,232 slacks in the functional mode and
1,268 in the shift mode at SS and FF (TLS Record Engine Integration Notes, section 11).

A tree-stage trial cloned the clock gates by region and moved them towards the root
(`runs/clock_gates_trial.rst`). Neither shortened the insertion delay or removed the delay
buffers of the register tree, so neither is used.

Open: no target and no check of release 1.1. Open for release 1.2: the ECO's timing (run R19
missed setup by 87 ps on the path through the flags' read multiplexer, and hold by 6 ps on two
new scan inputs), the routed run of the changes made since R19, its sign-off and own checks,
the ECO's committed views and `runs/signoff.csv` row, a `make signoff` of both configurations
from one clean checkout, and the release run. Open in the flow: a route ECO that routes only
what changed and is clean at sign-off. The known weaknesses follow.

Known weaknesses: the route ECO routes every net again from the kept global routes, which costs
a detailed route (2,737 s and 32.5 GB at 12 threads in R13) and moves the slack of unchanged
paths with it (setup +7.4 ps in R13 against +11.4 ps with R12's swaps alone). Three ways of
routing only the changed nets were tried (`runs/route_eco_trials.rst`, `runs/closure_r15.rst`).
Routes beside the old wires stopped with DRT-1231 on untouched flops in trial E8, and in trial
E10 with the changed nets' neighbours routed too and three attempts. The third, a scratch
session that holds every other net as special wiring (`tls_eco::route_scope changed`), routed
the 18 changed and 108 neighbouring nets with no router violation in about 8.5 minutes and kept
the wires of the other 73,134 nets, checked shape by shape; run R15 (clean checkout of
`d9c0757`) failed sign-off on router patches that the copy had written as empty rectangles,
and run R16 (`265a2ed`, in R15's build folder), with that fixed, failed routing and drc on 48
corner-spacing markers next to the new wires, which the scratch session's router had not
reported. So the full route stays the default. Five
mutants survive, none of which a check at the ports can catch (5, 29 and
30 in the record builder change nothing in any reachable state, 98 and 107 in the command
crossing's core side only change timing that the specification leaves free; `tb/README.rst`
section 6); mutant 5 is proved silent, 29 and 30 are argued from the grant logic and probes.
With ECO 1's patches mutant 92 survives too: it is equivalent (its term only counts at a
record's first block, where no data job exists), but the sign-off command's proof ran out of
its 17 s budget on the larger design, and the same proof ended proved in 17.7 s outside it. In
release 1.1 a session set up on a key handle that was never installed is accepted, and release
1.2 refuses it. `packet_count` is not
checked against the layout for a valid session. The flow generator must split a piece's last
beat where it would complete two plaintext east beats, and a type byte alone on lane 0 after a
segment's last beat is timed from the beat before it (specification section 7). OpenSTA passes no
clock edge through a clock gate whose test input is held at 1, so in shift mode the clock report,
the shift-mode Liberty views and their check hold that input at 0 in their own sessions
(`scripts/open_clock_gates.tcl`); the gate passes the clock over the same arc either way, but a
top that times the block flat in shift mode with OpenSTA needs the same setting. The flow's own final report reads a 26% grid
drop, against sign-off's figures under 2%; it uses a vectorless power estimate at the slow corner, which gives
the standard cells 265 mW against 27.2 mW with the workload's activity (`runs/ir_trace.rst`).
Figures that rest on the typical-only SRAM model are estimates (sign-off notes the SRAM paths,
power and IR drop as such).

## Use

    make test          # unit tests, reference-model vectors, sign-off design, bench, coverage, mutants,
                       # the proof that mutant 5 is silent (make mutant-proof), and the same for
                       # ECO 1's patched copy (eco1-model-test, eco1-rule-on-release, eco1-bench)
    make ci            # test, then the flow through placement, its checks and the early sign-off
    make final         # synthesis to GDS into build/flow (FLOW_WORK sets another folder)
    make eco           # the route ECO alone, on the detailed-routed database
    make signoff       # make final, the whole sign-off run, then the project's own checks, for
                       # release 1.1 and then for ECO 1 (make eco1-signoff)
    make eco1-source   # the eco/ patches applied to a copy of the sources in build/eco1/src
    make eco1          # ECO 1 on the released final database to its own GDS (variant eco1)
    make eco1-signoff  # make eco1, its views in build/views_eco1, its sign-off and own checks
    make eco-footprint-test  # the route ECO's swap check on a flavour swap and an outline change
    make eco-scratch-test    # the route ECO's scratch route and wire check on the flow's small
                             # example block (gcd): must pass on its result, fail on a bad one
    make views         # GDS, LEF, Liberty of both modes at both corners, netlists, SPEF and SDC
                       # into build/views
    make views-check-fault   # the views check on the writer's own models, which it must fail
                             # (VIEWS_FAULT_MODE=shift for the shift mode)
    make integration-tables  # measured tables of doc/integration.rst into build/integration_tables.rst;
                             # INTEGRATION_RESULTS and INTEGRATION_SIGNOFF point it at another run
    make model         # the Murphi model (needs the Debian package rumur), outside CI

The project's own checks of the final design are `make scan-shift` (every chain shifted end to
end in Icarus), `make xcheck` (four-state reset simulation in Icarus), `make slvt-share`,
`make check-final` (utilization, outline, macros, pins, chains and layers), `make
clock-report` (insertion delay, skew and clock slew per mode and corner) and `make views-check`
(each port's setup and hold slack through the Liberty views of each mode against the flat
design, 5 ps at most). `make signoff` builds the views ahead of the sign-off command, which
compares them with the committed ones in `views/`, runs the checks after it and fails if any
fails.

The test command of continuous integration is `make ci` (`.ci/run`).

Tools the project needs, used where they are installed: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7
platform of the flow, Verilator 5, Icarus Verilog 13, KLayout (pictures), GNU patch and Python 3. `build/`
is written by every target; it may be a link to a scratch disk.
