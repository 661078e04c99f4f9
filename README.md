# tls_record_engine

An AES-128-GCM record encryption engine for TLS 1.3, hardened as one flat macro on the ASAP7
PDK at 1.0 GHz. It takes plaintext and TCP segment descriptors of up to 256 interleaved sessions
on its west edge, cuts the plaintext into records, encrypts and tags them (FIPS 197, NIST SP
800-38D, RFC 8446 sections 5.2 and 5.3), and sends the records packed into segments on its east
edge, with a fixed latency for every ciphertext beat and every tag. Configuration is over APB on
the south edge. The design holds three AES cores, a 32-bit digit-serial GHASH unit, the record
builder, the context controller with five 256x128 context banks and the key table with two
256x128 key banks.

![Routed layout of run R24](runs/images/routed_r24.png)

Routed layout of run R24 (release 1.2): SRAMs (grey boxes) in the north row, and the flops of
each unit in its colour: AES cores red, GHASH unit blue, record builder green, context controller
orange, APB registers purple. Gates, buffers and fillers, which flat synthesis and the flow name
without a unit, are not drawn.

## Targets and results

Release 1.2 is the design that this repository now builds (section Release 1.2). Its figures
below come from run R24 (`runs/release12_r24.rst`): `make release12-final THREADS=12` from a
clean checkout of commit `0b54251`, followed by its views (committed at `35be617`), the whole
sign-off run with `--record` at `35be617` and the project's own checks. Timing is at SS (0.63 V,
100 C), TT and FF with 5% OCV, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty,
propagated clocks and extracted parasitics. The sign-off command printed SIGNOFF PASS on R24 with
28 checks passing; section Closed and open gives the release's status.
The last column gives release 1.1's figures (run R13, commit `bc7bad1`, SIGNOFF PASS).

| Target | Required | Release 1.2, R24 | Source | Release 1.1, R13 |
|---|---|---|---|---|
| Core clock | 1.0 GHz, setup met at SS | worst setup slack +10.2 ps at SS in func (GHASH digit loop); met in both modes at every corner | sign-off | +7.4 ps |
| Hold at SS and FF | no violation | +20.2 ps at SS, +13.2 ps at TT, +5.2 ps at FF (keystream buffer's output register to `ekj0`) | sign-off | +15.1 / +11.5 / +6.7 ps |
| Slew, load, fanout | Liberty limits (320 ps slew) | met at every pin in both modes and all corners (worst 287.5 ps) | sign-off | met |
| Clock pin slew | 60 ps at TT | 39.9 ps, worst of 11,433 clock pins | sign-off | 50.6 ps |
| Block interval within a record, no bubble at a same-session segment boundary | 4.0 cycles | 3.996 cycles in the workload run, whose records hold short same-session segments, a record with 16 one-beat segments after a segment of 5,000 bytes, runs of 12 to 16 one-beat segments and runs of forty segments of 1 to 16 bytes. The measure counts from the beat that completes a record's first block, and a block whose bytes come in more than four west beats takes a cycle for each beat past the fourth (specification section 7) | bench run `workload` | 4.000 |
| Cipher latency, fixed | at most 7 cycles | 5 (minimum 5) in every run without east back-pressure | bench | 5 |
| Tag latency, fixed | at most 15 cycles | 15 (minimum 15) in every run without east back-pressure | bench | 15 |
| Static IR drop | at most 3% per rail | VDD 1.57% (11.0 mV), VSS 2.02% (14.2 mV), fed over the M9 supply pins, SRAMs at 4 mW | sign-off | 1.46% / 1.72% |
| SLVT share | at most 28% of cells | 4.30% | `make slvt-share` | 3.94% |
| Starting utilization | 52% | **missed**: 53.9% (19,229 um2 synthesized with SRAMs over release 1.1's core of 35,673 um2), 0.9 point outside the check's 52% +- 1 | `make check-final` | 52.1% |
| Outline | 1.5:1, long side west-east; die at most 37,600 um2 | core 231.4 x 154.2 um (1.501), die 235.5 x 158.3 um (37,287.8 um2), release 1.1's; LEF view equal to release 1.1's but for its first line | `make check-final` and sign-off | the same |
| Size | about 50,000 cells, 7 SRAMs | 65,813 logic cells synthesized (70,373 with buffers and ties), 79,558 placed with tree, hold and ECO buffers, 7 SRAMs | sign-off | 61,127 / 65,195 / 73,199 |
| Routing, DRC, LVS, antennas | clean | router and routing check 0, DRC 0 outside stock-block classes, LVS trace clean; antenna not applicable (no rules in the kit) | sign-off | clean |
| Power (workload) | reported | 77.8 mW (SRAMs 47.7 mW) | sign-off | 74.9 mW |
| Clock insertion and skew | reported | clk at SS 382 / 433 / 490 ps (min / mean / max), skew 108 ps (99th percentile 479 ps); at FF 233 / 266 / 305 ps, skew 72 ps; the same in both modes | `make clock-report` | clk at SS 348 / 388 / 422 ps, skew 75 ps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; lock, frozen, antenna, levels, faults and record not applicable | sign-off | SIGNOFF PASS |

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
`rtl/` and the testbench sources in `tb/` are release 1.1's, and release 1.2's RTL and bench
changes are the patches of section Release 1.2.

## Release 1.2

Release 1.2 is release 1.1 with two changes, laid out anew with release 1.1's die and core
(specification, section 11.3). Release 1.1's RTL, testbench and scripts stay as they are, and
`make signoff-release11` still rebuilds and signs off its database. The changes are patches that
`make` applies to a copy of the sources under `build/release12/src`:

- `eco/`: 256 key-installed flags, and a `SESSION_SETUP` on a handle not installed since the last
  core reset ends with `ERROR` (interface change below, `eco/README.rst`);
- `release12/`: five mends of the record builder in two patches (`release12/README.rst`). A
  beat taken after a short piece and kept for the next piece no longer holds a command's drain,
  which hung the command when that piece's descriptor had not been accepted. The byte count of
  a `pay_tlast` beat is its run of enables from lane 0, lanes past it are zero plaintext, and a
  beat that counts more bytes than the piece needs counts in `ERR_LENGTH`. A short same-session
  segment no longer adds up to 5 cycles to its record (slot 1 loads as slot 0 advances, and the
  entry portion's first beat is planned a cycle ahead). A second E(K, J0) register takes
  back-to-back one-beat records from gaps of up to 19 cycles to the 10 or 11 of specification
  section 7. A second and third entry register let runs of one-beat segments hand on from
  portion to portion without a gap (`release12/builder_segments_rtl.patch`);
- `release12/planner_rtl.patch` and `keystream_rtl.patch`: the context controller's planner lays
  out a well-formed descriptor of the same session from the state that it holds, in the cycle
  after the last portion of the one before, rather than one descriptor every 5 cycles, and the
  job unit issues a record's keystream jobs ahead of its portions, so that runs of short
  same-session segments keep the block interval (specification sections 7 and 8.4);
- `release12/commands_rtl.patch`: a discard of the jobs issued ahead takes the job unit's next
  counter back to the first discarded block, so that a command that ends without a drain (a
  refused setup, an undefined opcode) leaves the record's keystream in order, and a command's
  drain waits while a portion is in the builder's entry registers
  (`release12/README.rst` section 8). `interval_tb.patch` counts the bench's block-interval
  figure from the beat that completes a record's first block (specification section 7).

The copy goes through the release's flow in `build/flow_release12` and has its own sign-off
configuration, `signoff/tls_record_engine_release12.toml`, with the same limits (`make signoff`).
The bench cases of the mends go into existing runs, and `make release12-faults` shows them
failing on the RTL without the mends (`tests/release12/faults_before_mend.sh`). The `commands`
run carries the key rule, and `make eco1-rule-on-release` shows it failing on release 1.1's
RTL. ECO 1's insertion into release 1.1's database (`eco/eco1_insert.py`, `make eco1`,
`signoff/tls_record_engine_eco1.toml`, runs R18 and R19 in `runs/eco1_r18.rst`) is not used by
release 1.2 and runs neither in `make signoff` nor in continuous integration; it was last run at
commit `d602c0b`.

Release 1.2's design and flow are those of commit `0b54251`, from whose clean checkout run R24
reached the GDS, and the sign-off command printed SIGNOFF PASS on it (targets table above), with
the starting utilization of 53.9% listed in `signoff/pending`. Commit `6a6205c`, laid out by run
R23, holds release 1.2 without the mends for commands between descriptors.

Release 1.2 is commit `7a188e8`, which adds R24's views, its figures for sign-off's record and
documents to `0b54251`. The release run (`signoff run signoff/tls_record_engine_release12.toml
--release`) on `7a188e8`, in a checkout beside the specification's lock with R24's build, printed
SIGNOFF PASS with 30 checks passing (lock and record among them).

## Interface change of release 1.2

Release 1.2 changes the interface of release 1.1. The engine keeps a key-installed flag for each
of the 256 key handles, which `KEY_INSTALL` sets and every core reset (`rst_n`) clears, and a
`SESSION_SETUP` on a handle whose flag is clear ends without draining, with `CMD_STATUS.ERROR`,
and changes nothing. Installed keys therefore no longer survive a core reset, although the key
banks keep their contents. After every core reset, chip software must install every key handle
again before it sets a session up on it, and a setup that ends with `ERROR` means that its handle
is not installed. An APB reset alone leaves the flags as they were (TLS Record Engine Integration
Notes, section 8, and TLS Record Engine Interface Behaviour, section 6). The byte count of a
`pay_tlast` beat is read as its run of enables from lane 0, so a beat with a hole in `pay_tkeep`
or with more enables than the piece needs now counts in `ERR_LENGTH`
(specification, sections 4.3 and 6). Ports, registers, the other commands, descriptors and the
latencies are those of release 1.1.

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
on a small block (`make eco-scratch-test`) and documents, and then ECO 1 and release 1.2,
which change no file of release 1.1's flow stages. Run R17, `make signoff` of `a82d875` in the build folder of R15's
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
rebuilt it with R13's figures, SIGNOFF PASS and passing own checks (`runs/eco1_r18.rst`). It was
not rebuilt this time. Release 1.1 is commit `25e0969` (section Release 1.1).

Release 1.2 (commit `7a188e8`) is not signed off. On its run R24 the sign-off command printed
SIGNOFF PASS, as did the release run, and the project's own checks pass, but the starting utilization of 53.9% misses its target and stays
listed in `signoff/pending`.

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
checks), and `signoff/pending` held no row of release 1.1. The scan shift simulation (9
chains), the four-state reset simulation, the SLVT share, the floorplan check and the clock
report pass on R13; the first four were each seen to fail on a bad input. Coverage and mutants
run in CI.

On release 1.2's run R24 the sign-off command passes design, bench, coverage (99.50% of lines,
99.33% of branches), mutants (28 of 30 and 16 of 20 caught), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and rebuilt (28
checks, `runs/release12_r24.rst`). Its equivalence check notes that 383 of 35,303 compare
points, all in the GHASH unit's `result_value`, rest on 20,000 random cycles rather than a
proof. The project's own checks on R24 pass: the scan shift through all nine chains, the
four-state reset simulation, the SLVT share (4.30%), the clock report and the views check
(every port within 0.1 ps of the flat design in both modes); the floorplan check passes every
item but the starting utilization, which is open (53.9%). The placement check reports an item
as open only where `signoff/pending` lists it under the design's key, and fails on a listed
item that passes; it was seen to fail on such a stale row.

The hand-off views (`make views`: GDS, LEF, Liberty of both modes at SS and FF, netlists with
and without supplies, SPEF per corner and SDC per mode) in `views/` were built by `make views`
of commit `25e0969` from R13's final database, and the sign-off configuration compares them with
the views that `make views` builds (`[[rebuilt]]`). R13's own commit left that comparison out,
because the committed views were then still R12's. `make views-check` timed every port through
the Liberty views within 0.44 ps of the flat design, 1,232 slacks in the functional mode and
1,268 in the shift mode at SS and FF (TLS Record Engine Integration Notes, section 11).
Release 1.2's views in `views/release12` were built by `make release12-views` from R24's final
database and committed at `35be617`, and its sign-off run compared them as well.

A tree-stage trial cloned the clock gates by region and moved them towards the root
(`runs/clock_gates_trial.rst`). Neither shortened the insertion delay or removed the delay
buffers of the register tree, so neither is used.

Open: no target and no check of release 1.1. Open for release 1.2: the starting utilization of
53.9% over release 1.1's core, listed in `signoff/pending`, which a core sized for 52% could
only meet with a die over the specification's 37,600 um2 (about 38,500 um2). ECO 1 on release 1.1's database (runs R18 and R19) stays unfinished and unused.
Open in the flow: a route ECO that routes only what changed and is clean at sign-off.

Known weaknesses: R24's worst hold inside the block, +5.2 ps at FF from the keystream buffer's
output register to `ekj0`, is met but below the route ECO's 6 ps margin, which allows for hold
reading 4 to 6 ps worse inside a block in flat timing of a top; the resizer's hold repair ended at
6.1 ps in the flow's extraction, and the ECO's full route moved it. Hold from the input ports was
not reported apart from the rest at sign-off, so it is known only to be at least 5.2 ps at FF.
The clock skew at SS, 108 ps in R24 (119 ps in R23, 101 ps in R22), was not traced. The bench
cases of the commands between descriptors have these limits: the refused setups and undefined
opcodes are written in steps of 2.5 ns, not in every cycle, and only 6 and 15 of their 53 points
each met jobs issued ahead in the fault stage, because the ports cannot show a discard; the
commands around a segment that ends a carried tag are followed by the next segment only after
the command has ended, so a next segment already queued behind it is not covered.
The route ECO routes every net again from the kept global routes, which costs a detailed route (2,737 s and 32.5 GB at 12 threads in R13) and moves the slack of unchanged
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
mutants of release 1.1 survive, none of which a check at the ports can catch (5, 29 and
30 in the record builder change nothing in any reachable state, 98 and 107 in the command
crossing's core side only change timing that the specification leaves free; `tb/README.rst`
section 6); mutant 5 is proved silent, 29 and 30 are argued from the grant logic and probes.
Release 1.2's draw in R24 leaves 5, 32, 97, 98, 102 and 107. Mutant 102 (`counter_load`) is
release 1.1's 98 under a new number. Mutant 98 (the record builder's `fits_own` with its
keystream term stuck at 1) was set aside by the sign-off command in R23, whose analysis proved
in 1 s that it changes only what no output uses; in R24 the same analysis stopped undecided after
about 13 s, so it counts as a survivor, and no test at the ports has been found for it. Mutant 32 (the GHASH job queue's carry)
changes no output, argued from the grant rule and a probe; 107 (the builder's slot 0 ready term
held at 0 while the slot does not advance) gave the design's twelve logs line for line and the
same gaps in a descriptor-delay probe, so no test at the ports has been found for it; 97 (the
job unit's step register loaded every cycle) only differs while jobs ahead are stopped, and
printed the design's logs line for line (`release12/README.rst`). In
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

    make test          # unit tests, reference-model vectors, release 1.1's sign-off design, bench,
                       # coverage and mutants, the proof that mutant 5 is silent, and for release
                       # 1.2 its model test, the key rule on release 1.1's RTL, the builder tests
                       # on the unmended RTL (release12-faults) and its bench (release12-bench)
    make ci            # test, then release 1.2's flow through placement, its checks and the early
                       # sign-off
    make signoff       # release 1.2 (make release12-signoff): the patched copy through the flow
                       # to GDS in build/flow_release12, its views, the whole sign-off run, then the
                       # project's own checks
    make signoff-release11  # the same for release 1.1 from rtl/ as released, in build/flow
    make release12-source   # ECO 1's and the builder's patches applied to a copy in build/release12/src
    make release12-final    # the patched copy to GDS (release12-place stops after placement)
    make release12-views    # its views into build/views_release12; release12-checks: its own checks
    make final         # release 1.1 from synthesis to GDS into build/flow (FLOW_WORK sets another folder)
    make eco           # the route ECO alone, on the detailed-routed database
    make eco1          # ECO 1 inserted into release 1.1's final database (not used by release 1.2;
                       # eco1-signoff for its sign-off, last run at d602c0b)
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
compares them with the committed ones in `views/release12` (`views/` for release 1.1), runs
the checks after it and fails if any fails.

The test command of continuous integration is `make ci` (`.ci/run`).

Tools the project needs, used where they are installed: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7
platform of the flow, Verilator 5, Icarus Verilog 13, KLayout (pictures), GNU patch and Python 3. `build/`
is written by every target; it may be a link to a scratch disk.
