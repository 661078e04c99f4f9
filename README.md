# tls_record_engine

An AES-128-GCM record encryption engine for TLS 1.3, hardened as one flat macro on the ASAP7
PDK at 1.0 GHz. It takes plaintext and TCP segment descriptors of up to 256 interleaved sessions
on its west edge, cuts the plaintext into records, encrypts and tags them (FIPS 197, NIST SP
800-38D, RFC 8446 sections 5.2 and 5.3), and sends the records packed into segments on its east
edge, with a fixed latency for every ciphertext beat and every tag. Configuration is over APB on
the south edge. The design holds three AES cores, a 32-bit digit-serial GHASH unit, the record
builder, the context controller with five 256x128 context banks and the key table with two
256x128 key banks.

![Routed layout of run R6](runs/images/routed_r6.png)

Routed layout of run R7 (the routing of run R6 with its final filler step): SRAMs (grey boxes) in
the north row, and the flops of each unit in its colour: AES cores red, GHASH unit blue, record
builder green, context controller orange, APB registers purple. Gates, buffers and fillers,
which flat synthesis and the flow name without a unit, are not drawn.

## Targets and results

The figures below come from the whole sign-off run on run R7 (RTL frozen at commit `569eae9`,
flow and constraints of the commit that adds `runs/routed_r6.rst`), and from the project's own
checks on R7's final netlist and database (`runs/routed_r6.rst`). Timing is at SS (0.63 V,
100 C) and FF with 5% OCV, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty, propagated
clocks and extracted parasitics. The engine is not signed off: the whole run leaves three
checks open.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup met at SS | worst setup slack -12.7 ps at SS in func (20 of 22,660 endpoints, GHASH digit loop); met at TT and FF and in shift | sign-off, R7 (open) |
| Hold at SS and FF | no violation | -7.3 ps at SS (2 endpoints, scan input to the first SI of chain 1), -6.7 ps at FF (15 SRAM write-data endpoints) | sign-off, R7 (open) |
| Slew and clock slew | Liberty 320 ps; clock pins 60 ps at TT | 32 pins over 320 ps at SS (worst 447 ps); clock pins 85.3 ps at 5 of 10,850 | sign-off, R7 (open) |
| Block interval within a record | 4.0 cycles | 4.000 cycles | bench run `workload` |
| Cipher latency, fixed | at most 7 cycles | 5 (minimum 5) in every run without east back-pressure | bench |
| Tag latency, fixed | at most 15 cycles | 15 (minimum 15) in every run without east back-pressure | bench |
| Static IR drop | at most 3% per rail | 1.76% (12.3 mV), fed over the M9 supply pins, SRAMs at 4 mW | sign-off, R7 |
| SLVT share | at most 28% of cells | 4.34% of 71,061 cells | `make slvt-share`, R7 |
| Starting utilization | 52% | 52.2% ((8,814 + 9,831 um2) / 35,723 um2) | `make check-final`, R7 |
| Outline | 1.5:1, long side west-east | core 231.7 x 154.2 um (1.503) | `make check-final`, R7 |
| Size | about 50,000 cells, 7 SRAMs | 61,536 logic cells synthesized (65,669 with buffers and ties), 71,061 placed with tree and hold buffers, 7 SRAMs | sign-off, R7 |
| Routing, DRC, LVS, antennas | clean | router 0, DRC 0 outside stock-block classes, LVS trace clean; antenna not applicable (no rules in the kit) | sign-off, R7 |
| Power (workload) | reported | 74.9 mW (SRAMs 47.7 mW) | sign-off, R7 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, slack, clocks and electrical open, antenna, frozen, rebuilt, levels and faults not applicable | sign-off, R7 |

`AES_CORES` is 3. Synthesis gave 59,101 cells with two cores, 65,641 with three and 72,567 with
four. Two cores miss the block rate and cannot hold the fixed tag latency on runs of one-beat
records (review finding SP-7), so three cores, the nearest count that meets the targets, are
used. The design is about 27% larger than the planned 50,000 cells, mostly in the record builder
and the context controller (`runs/synthesis_first.rst`).

There is one level, so flat timing across a hierarchy does not apply: the block's own timing
in both modes at both corners is its whole timing.

## RTL freeze

The RTL is frozen at commit `569eae9`. Later RTL changes need a reason from a report, a review or
a failing test.

## Closed and open

Closed: specification (`doc/specification.rst`), interface behaviour (`doc/interface.rst`),
review table (`doc/design_review.rst`, with the second review's cases SR-1 to SR-6),
reference model and the Murphi model of the context pipeline (`doc/model.rst`), the complete RTL
(frozen), unit tests, the system testbench with twelve runs, constraints for both modes, and
the flow from synthesis to GDS with the project's own floorplan, pins, power grid, scan
insertion and stitching, clock tree steps (branch balance, SRAM clocks on the register tree,
chains reordered by clock leaf) and hand-off views (`make views`). On R7 the sign-off command
passes lock, design, bench, coverage (99.3% of lines, 99.1% of branches), mutants (27 of 30 and
18 of 20 caught), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals and record
(26 checks), and prints SIGNOFF OPEN. Antenna is not applicable, since the kit has no antenna
rules. The scan shift simulation, the four-state reset simulation, the SLVT share and the
floorplan check pass on R7 and were each seen to fail on a bad input. Coverage runs in CI.

Open, each in `signoff/pending` with its figure:
- slack: the GHASH digit loop misses setup by 12.7 ps at SS. Synthesis mapped the loop's XOR
  reductions as chains of six XNOR gates behind buffer trees of fanout 22 to 32
  (`runs/r7_worst_paths.txt`). Hold misses of up to 7.3 ps remain on 17 endpoints. No repair has
  run on the routed database yet.
- electrical: 32 pins over the slew limit after routing, mostly long SI and data nets.
- clocks: one long leaf net that the tree builder buffered gives 5 clock pins 85 ps of slew at
  TT.

Also open: `make signoff` has not yet run from a clean checkout. R6 was built by `make final` in a
work folder of its own, and R7 redid its filler step, final report and GDS by hand after the
filler change that `flow/flow.mk` now holds; a clean run takes about three hours. `make views`
was written but not run.

Known weaknesses: five mutants survive (5 and 29 in the record builder, which change nothing seen
at the ports in any run, 30, also in the builder, whose condition no run reached, and 98 and 108 in the command crossing's core side, which only
change timing that the specification leaves free; `tb/README.rst`). A session set up on a key
handle that was never installed is accepted. `packet_count` is not checked against the layout
for a valid session. The flow generator must split a piece's last beat where it would complete
two plaintext east beats, and a type byte alone on lane 0 after a segment's last beat is timed
from the beat before it (specification section 7). The clock report cannot see the registers
behind clock gates in shift mode, where OpenSTA passes no edge through a gate held open. The
flow's own final report reads a 27% grid drop with its vectorless power estimate, against
sign-off's 1.76%, and the difference was not traced.

## Use

    make test          # unit tests, reference-model vectors, sign-off design, bench, coverage, mutants
    make ci            # test, then the flow through placement, its checks and the early sign-off
    make final         # synthesis to GDS into build/flow (FLOW_WORK sets another folder)
    make signoff       # make final, the whole sign-off run, then the project's own checks
    make views         # GDS, LEF, Liberty at both corners, netlist, SPEF and SDC into build/views
    make model         # the Murphi model (needs the Debian package rumur), outside CI

The project's own checks of the final design are `make scan-shift` (every chain shifted end to
end in Icarus), `make xcheck` (four-state reset simulation in Icarus), `make slvt-share`,
`make check-final` (utilization, outline, macros, pins, chains and layers) and `make
clock-report` (insertion delay, skew and clock slew per mode and corner). `make signoff` runs
them all after the sign-off command and fails if any fails.

The test command of continuous integration is `make ci` (`.ci/run`).

Tools the project needs, used where they are installed: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7
platform of the flow, Verilator 5, Icarus Verilog 13, KLayout (pictures) and Python 3. `build/`
is written by every target; it may be a link to a scratch disk.
