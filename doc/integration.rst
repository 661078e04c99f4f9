.. ------------------------------------------------------------------------------
.. integration.rst    placing and connecting the engine in a chip
.. ------------------------------------------------------------------------------

=====================================
TLS Record Engine Integration Notes
=====================================

1. Design
=========

``tls_record_engine`` is delivered as one flat hard macro on the ASAP7 PDK, clocked at 1.0 GHz.
The flow generator abuts its west edge, the segmenter sits across a channel on its east edge, and
APB, clocks, resets and test ports enter on the south edge. The north edge has no pins. The block
contains seven ``fakeram_256x128`` SRAMs in one row along its north edge. Release 1.2 keeps
release 1.1's outline, pins and supply pins (section 13). The sign-off status of each release is
given once, in the repository's README (section Closed and open).

Values that the flow scripts and constraints set are given as design values. Figures measured on
a run are kept in tables of their own, and every one of them comes from run R13 (commit
bc7bad1) of release 1.1, except in section 13. The tables of pin positions, supply pins, wire length and scan chains are written by
``make integration-tables`` from the run's final database, its chain file and its sign-off
report, and are given here as written.

2. Outline
==========

The core is (synthesized standard-cell area + 9,831 um² of SRAM) / 0.52 in a 1.5:1 rectangle with
its long side west to east, and the die adds a margin of 2 um on every side (specification,
section 10). The specification's outline limit is a die area of at most 37,600 um². The die has
its origin at its south-west corner, and the edges named here are those of the block in R0.

The outline of run R13 (commit bc7bad1), from its sign-off run, is given below.

.. table::

   ================= ============================== ==========================================
   Figure            R13                            Note
   ================= ============================== ==========================================
   die               235.495 x 158.338 um           37,287.8 um², 312 um² under the limit
   core              231.390 x 154.170 um           35,673.4 um²
   aspect            1.501                          core width over height
   ================= ============================== ==========================================

3. Signal Pins
==============

Each interface keeps its port order and is centered on its own edge. Bits of a bus follow each
other lowest first. Pins alternate between two layers in the order of the edge, so the bits of a
bus alternate as well. The pitch is 0.192 um, and each pin is moved to the nearest track of its
layer, which leaves 0.164 um to 0.220 um between neighbours. Every pin is 0.100 um deep from the
die edge and as wide as its layer's minimum width. The design values are listed below.

.. table::

   ====== ============ ========= ================ ==============================
   Edge   Layers       Width     Order            Pins
   ====== ============ ========= ================ ==============================
   west   M4, M6       24, 32 nm south to north   133 (131 in, 2 out)
   east   M4, M6       24, 32 nm south to north   84 (1 in, 83 out)
   south  M5, M7       24, 32 nm west to east     106 (62 in, 44 out)
   ====== ============ ========= ================ ==============================

``seg_tkeep[0]`` is always high, since every segment beat starts at lane 0. ``scan_out`` is low
in the functional mode, because each chain output is gated with ``scan_en``.

3.1 Pin positions
-----------------

The tables below give the pin centres along each edge in run R13 (commit bc7bad1), read from
its final database. The layer is that of the group's first pin. West and east positions are y,
south positions are x, in um from the die origin.

.. table::

   ================= ==== ====== ================= ===================
   West group        Bits Dir    First layer       Span (y, um)
   ================= ==== ====== ================= ===================
   ``pay_tvalid``    1    in     M4                66.492
   ``pay_tready``    1    out    M6                66.704
   ``pay_tdata``     64   in     M4                66.876 to 78.992
   ``pay_tkeep``     8    in     M4                79.164 to 80.528
   ``pay_tlast``     1    in     M4                80.700
   ``pay_tuser``     8    in     M6                80.912 to 82.236
   ``desc_valid``    1    in     M6                82.448
   ``desc_ready``    1    out    M4                82.620
   ``desc_data``     48   in     M6                82.832 to 91.836
   ================= ==== ====== ================= ===================

.. table::

   ================= ==== ====== ================= ===================
   East group        Bits Dir    First layer       Span (y, um)
   ================= ==== ====== ================= ===================
   ``seg_tvalid``    1    out    M4                71.196
   ``seg_tready``    1    in     M6                71.376
   ``seg_tdata``     64   out    M4                71.580 to 83.664
   ``seg_tkeep``     8    out    M4                83.868 to 85.200
   ``seg_tuser``     9    out    M4                85.404 to 86.940
   ``seg_tlast``     1    out    M6                87.120
   ================= ==== ====== ================= ===================

.. table::

   ================= ==== ====== ================= ===================
   South group       Bits Dir    First layer       Span (x, um)
   ================= ==== ====== ================= ===================
   ``apb_pclk``      1    in     M5                107.676
   ``apb_presetn``   1    in     M7                107.856
   ``apb_psel``      1    in     M5                108.060
   ``apb_penable``   1    in     M7                108.240
   ``apb_pwrite``    1    in     M5                108.444
   ``apb_paddr``     12   in     M7                108.624 to 110.748
   ``apb_pwdata``    32   in     M7                110.928 to 116.892
   ``apb_prdata``    32   out    M7                117.072 to 123.036
   ``apb_pready``    1    out    M7                123.216
   ``apb_pslverr``   1    out    M5                123.420
   ``irq``           1    out    M7                123.600
   ``clk``           1    in     M5                123.804
   ``rst_n``         1    in     M7                123.984
   ``scan_en``       1    in     M5                124.188
   ``test_mode``     1    in     M7                124.368
   ``scan_in``       9    in     M5                124.572 to 126.108
   ``scan_out``      9    out    M7                126.288 to 127.824
   ================= ==== ====== ================= ===================

4. Power Grid and Supply Pins
=============================

The block has one supply pair, ``VDD`` and ``VSS``, and no level shifters or switches. Its grid
has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9. The supply pins are the
M9 straps, which run south to north over the core height. The chip's grid must connect to every
one of them. The design values of the grid are listed below.

.. table::

   ===== =========== ========= ============ =========================================
   Layer Direction   Width     Pitch        Note
   ===== =========== ========= ============ =========================================
   M1/M2 west-east   0.018 um  0.54 um      rails on the rows
   M5    south-north 0.12 um   5.4 um       2.7 um over the SRAMs
   M6    west-east   0.288 um  5.4 um
   M7    south-north 0.544 um  21.6 um      8.0 um over the SRAMs, joins M6 to M8
   M8    west-east   1.6 um    21.6 um      one ``VSS`` and one ``VDD`` strap per pitch,
                                            1.6 um apart
   M9    south-north 1.6 um    21.6 um      supply pins, paired as on M8
   ===== =========== ========= ============ =========================================

The supply pins and M8 straps of run R13 (commit bc7bad1), read from the special wires of its
final database, are given below, with the index k counting from 0.

.. table::

   ============== ===== ======================================= ==============================
   Shapes         Count Centre                                  Extent
   ============== ===== ======================================= ==============================
   ``VSS`` on M9  11    x = 6.052 + 21.6 k um                   y from 2.151 to 156.339 um
   ``VDD`` on M9  11    x = 9.252 + 21.6 k um                   y from 2.151 to 156.339 um
   ``VSS`` on M8  7     y = 6.160 + 21.6 k um                   x from 3.780 to 222.852 um
   ``VDD`` on M8  7     y = 9.360 + 21.6 k um                   x from 4.868 to 226.052 um
   ============== ===== ======================================= ==============================

5. Routing Layers
=================

Signals are routed on M1 to M7 and the clock tree on M5 and M6. M8 and M9 carry only the supply
mesh. The top must keep its own wiring off M1 to M8 over the whole die and use M9 over the block
only for supply straps that land on the block's supply pins. Signal pins are reached from outside
the die edge on their own layers.

The wire length by layer of run R13 (commit bc7bad1) is listed below. It is taken from the
routing figures of the run's sign-off report, which count the routed wires of the signal nets,
the clock nets among them, and not the supply straps, so M8 and M9 hold none. The sign-off
figure is used rather than a second count from the database, because it is the one that the run
recorded and that earlier runs give.

.. table::

   ======= ========= ========= ========= ========= ======== ======== ======== ======== =========
   Layer   M1        M2        M3        M4        M5       M6       M7       M8, M9   All
   ======= ========= ========= ========= ========= ======== ======== ======== ======== =========
   um      11,970    116,350   203,578   107,983   53,687   72,093   10,016   0        575,677
   ======= ========= ========= ========= ========= ======== ======== ======== ======== =========

6. Clocks
=========

``clk`` (1.0 GHz) and ``apb_pclk`` (100 MHz) are asynchronous to each other and each drives a tree
of its own from its south pin (specification, section 11). The port budgets of section 7 count
from the mean arrival of the clock at the block's registers. The top's clock tree should
therefore take the block's ``clk`` and ``apb_pclk`` pins as sinks with the mean insertion delay
below, so that the neighbours' registers are clocked together with the block's. The Liberty views
contain the insertion delay in their arcs (section 11), so a top timed with them must not add it
again.

The clock report of run R13 (commit bc7bad1) gives the figures below for the functional mode,
and the same for the shift mode.
They are late arrivals with the 5% late derate, over every register and SRAM clock pin. The last
column gives the largest distance of a port register's arrival from the mean.

.. table::

   ============ ====== ============== =============== ============== ======== ==============
   Clock        Corner Insertion min  Insertion mean  Insertion max  Skew     Port registers
   ============ ====== ============== =============== ============== ======== ==============
   ``clk``      SS     347.8 ps       387.6 ps        422.3 ps       74.5 ps  13.1 ps
   ``clk``      FF     204.4 ps       237.0 ps        259.8 ps       55.4 ps  6.5 ps
   ``apb_pclk`` SS     163.6 ps       173.3 ps        189.7 ps       26.1 ps  9.4 ps
   ``apb_pclk`` FF     98.8 ps        109.9 ps        125.9 ps       27.0 ps  10.8 ps
   ============ ====== ============== =============== ============== ======== ==============

The worst slew in the clock trees was 102.6 ps at SS, at a buffer input, and sign-off read at
most 50.6 ps at a register clock pin at TT against the specification's 60 ps. ``clk`` reaches
10,494 clock pins (10,487 flops and 7 SRAMs) and ``apb_pclk`` 363 in both modes.

7. Port Budgets
===============

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_L``, and every delay below counts
from the mean clock arrival at the block's registers. The maximum input delay is the time that
the neighbour and the wire may take after the clock edge. The maximum output delay is the time
that they need before the next edge, so the block delivers its outputs within the rest of the
period. The minimum delays are 0 at every port. Both clocks have 30 ps of setup and 8 ps of hold
uncertainty. The budgets by interface are listed below.

.. table::

   ========================== ============ ============ ============ ======= ==================
   Interface                  Clock        Input max    Output max   Load    Neighbour
   ========================== ============ ============ ============ ======= ==================
   west (``pay_*``,           ``clk``      400 ps       450 ps       4 fF    flow generator,
   ``desc_*``)                                                               abutting
   east (``seg_*``)           ``clk``      400 ps       450 ps       12 fF   segmenter, across
                                                                             a channel
   APB and ``irq``            ``apb_pclk`` 4,500 ps     4,500 ps     8 fF    APB master
   ``scan_en``, ``test_mode`` ``clk``      400 ps       none         none    test controller
   ``scan_in``, ``scan_out``  the chain's  40% of the   45% of the   8 fF    test controller
   (section 9)                clock        period       period
   ========================== ============ ============ ============ ======= ==================

The resets are asynchronous and need no timing at the top beyond the minimum lengths given in
section 8. Inside the block each reaches its synchronizer within 1,000 ps. The command and status
crossings between the clocks lie inside the block, so no port needs a clock-crossing constraint
at the top.

8. Resets
=========

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are active low and
asynchronous, and each domain's clock must run while its reset is low. A domain takes transfers
as usual up to the third edge that samples its reset low, then drops its ready outputs, and keeps
them low until the fourth edge that samples the reset high (specification, section 2.2). The
minimum lengths are listed below.

.. table::

   ================ ================================ ==========================================
   Reset            Minimum low time                 Reason
   ================ ================================ ==========================================
   ``rst_n``        40 ns (4 ``apb_pclk`` periods)   the APB side must see the core reset to
                                                     abort a command and flag lost sessions
   ``apb_presetn``  40 ns (4 ``apb_pclk`` periods)   three reset edges of the APB side, one of
                                                     them for the command handshake
   ================ ================================ ==========================================

The neighbours must follow the rules below.

* ``rst_n`` must also reset the flow generator's payload and descriptor streams and the
  segmenter's input. While it is low, the flow generator holds ``pay_tvalid`` and ``desc_valid``
  low and discards every descriptor and beat that the engine has not taken, including the rest of
  a packet in transfer and the packets of descriptors already accepted. It then starts again with
  a new descriptor. The segmenter discards a segment whose ``seg_tlast`` it has not seen, and the
  next beat with ``seg_tuser[0]`` set opens a new segment.
* The flow generator splits a piece's last beat where its bytes would fill the end of one east
  beat and the start of the next and that next beat holds no tag byte (specification, section
  4.3). The first part carries the bytes up to the east beat boundary without ``pay_tlast``, and
  the second the rest with ``pay_tlast``. A first part that carries ``pay_tlast`` makes the piece
  short (TLS Record Engine Interface Behaviour, section 2.1).
* At power-up the ready and valid outputs are undefined up to the third edge of each domain's
  first reset, and the neighbours must not take them as transfers.
* After a core reset every session is invalid and no key handle is installed. Software installs
  every handle again and then sets the sessions up again, as described below.

From release 1.2 the engine keeps a key-installed flag for each of the 256 key handles, which
``KEY_INSTALL`` sets and every core reset clears. This is an interface change from release 1.1, in
which installed keys were kept across a core reset and a ``SESSION_SETUP`` was accepted on any
handle. After every core reset, chip software must install every handle again before it sets a
session up on it, since a ``SESSION_SETUP`` on a handle that is not installed ends without
draining, with ``CMD_STATUS.ERROR``, and changes nothing. The key banks still hold their words after the reset, but
a setup on those handles is refused until a new install. A ``SESSION_SETUP`` that ends with
``ERROR`` therefore means that its handle is not installed. This also holds where a core reset
aborted the setup, because the reset clears every flag. An APB reset alone leaves the flags as they
were. The outcome of each order of install, setup and reset is given in TLS Record Engine Interface
Behaviour, section 6.

An APB reset alone clears the APB registers and leaves the core and its traffic untouched. A
command whose ``CMD`` write completed before the APB reset ended reports no end. ``CMD_STATUS``
reads ``BUSY`` while that command still runs or is being acknowledged across the crossing, and 0
after that, ``IRQ_STATUS.CMD_DONE`` stays clear, and a ``SESSION_READ`` result is not loaded, so
``DATA0`` to ``DATA3`` keep 0. Software that needs the outcome issues the command again (TLS
Record Engine Interface Behaviour, section 5).

9. Scan
=======

Every flop but the reset and crossing synchronizers is an ``SDFH`` scan flop, stitched after
placement into nine chains and reordered by clock leaf in the clock tree step. Chains 0 to 7 are
clocked by ``clk`` and hold its flops in eight strips from west to east, and chain 8 is clocked
by ``apb_pclk``. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. ``SDFH`` has only an
inverted output, so the chain file gives each chain's shift parity.

In the shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, every clock
gate is open and the SRAM chip enables are held off (specification, section 2.3). The scan
shift simulation holds both resets high, and the test controller should do the same. The shift
budgets are those of section 7 at the 10 ns period, 4,000 ps in and 4,500 ps out.

The chains of run R13 (commit bc7bad1), from the chain file that its clock tree step wrote, are
listed below. The scan shift simulation shifted every chain end to end on R13's final netlist.

.. table::

   ====== ============ ======== ========
   Chain  Clock        Length   Parity
   ====== ============ ======== ========
   0 to 7 ``clk``      1,310    0, each
   8      ``apb_pclk`` 352      0
   ====== ============ ======== ========

10. Power and IR Drop
=====================

The power was computed at TT (0.70 V) with the activity of the testbench's workload (57.9 us) on
the extracted parasitics. The specification allows a static drop of 3% per rail. The block's own
drop is computed with ideal sources at its M9 supply pins, so the chip's grid drop up to those
pins adds to it. If the 3% is to hold at the block's cells, the chip's grid may drop at most the
rest at the pins.

The figures of run R13 (commit bc7bad1), from its sign-off run, are listed below.

.. table::

   =================================== ========================================================
   Figure                              R13
   =================================== ========================================================
   power, workload                     74.9 mW
   of which SRAMs                      47.7 mW
   of which standard cells             27.2 mW (clock 7.1, sequential 7.1, combinational 12.9)
   static drop ``VDD``                 1.46% (10.2 mV), worst at (77.11, 115.29) um
   static drop ``VSS``                 1.72% (12.0 mV), worst at (119.69, 156.06) um
   left for the chip's grid            1.28% (9.0 mV), set by ``VSS``
   =================================== ========================================================

11. Hand-off Views
==================

``make views`` builds the views below from the final database into ``build/views``; ``make
signoff`` builds them ahead of the sign-off run. The LEF and the functional Liberty files in
``views/`` are those of run R13, built by ``make views`` of commit 25e0969 on R13's final
database.

.. table::

   ========================= ===============================================================
   View                      Content
   ========================= ===============================================================
   GDS                       the final layout that sign-off judged
   LEF                       outline, signal pins, ``VDD`` and ``VSS`` on M9, obstructions
                             on M1 to M8
   Liberty, functional       one file for each corner, ``tls_record_engine_ss.lib`` and
                             ``tls_record_engine_ff.lib``
   Liberty, shift            one file for each corner, ``tls_record_engine_shift_ss.lib`` and
                             ``tls_record_engine_shift_ff.lib``
   netlists                  the final netlist, without and with supply connections
   SPEF                      the extracted parasitics, one file for each corner
   SDC                       one file for each mode (func, shift)
   ========================= ===============================================================

Each Liberty view is written from its mode's SDC with propagated clocks and the extracted
parasitics in a session that holds its corner alone, so every arc from ``clk`` or ``apb_pclk``
contains the clock's insertion delay. Every library is named after its file, and its cell is
``tls_record_engine``. The shift views hold ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns (section 9), so a top must apply the same case values when it times them.

``make views-check`` places each Liberty view in a wrapper, times it in OpenSTA with its own
mode's SDC and compares every port's setup and hold slack with the flat design at the same
corner. A difference over 5 ps, a port timed on one side only or a run that cannot finish fails
the check. The views built from the final database of run R13 gave the results below.

.. table::

   ====== ====== ================ =========== =======================================
   Mode   Corner Slacks compared  Over 5 ps   Largest difference (view - flat)
   ====== ====== ================ =========== =======================================
   func   SS     616              0           -0.42 ps, ``seg_tdata[31]`` hold
   func   FF     616              0           +0.44 ps, ``seg_tdata[31]`` setup
   shift  SS     634              0           -0.42 ps, ``seg_tdata[31]`` hold
   shift  FF     634              0           +0.44 ps, ``seg_tdata[31]`` setup
   ====== ====== ================ =========== =======================================

In the shift mode the timing engine passes no clock edge through a clock gate whose test input
is held at 1, which would leave every register behind a gate untimed. The gate passes the clock
over its ``CLK`` to ``GCLK`` arc whatever its enable, so the shift views, the flat side of the
check and the clock report hold that input at 0 in their own sessions
(``scripts/open_clock_gates.tcl``). The sign-off run and the hand-off SDC are unchanged. A top
that times the block flat in the shift mode with OpenSTA needs the same setting.

The check was seen to fail on a bad input in each mode. ``make views-check-fault`` builds the
timing writer's own models, which count the SDC's driving cells into every arc, and passes only
if the check fails on them with status 1. ``VIEWS_FAULT_MODE=shift`` selects the shift mode. The
functional rows below come from the database of run R12, the shift rows from that of run R13.

.. table::

   ====== ====== ================ =========== =======================================
   Mode   Corner Slacks compared  Over 5 ps   Largest difference (view - flat)
   ====== ====== ================ =========== =======================================
   func   SS     616              608         +355.6 ps, ``rst_n`` setup
   func   FF     616              602         +218.1 ps, ``rst_n`` setup
   shift  SS     192              185         +355.1 ps, ``rst_n`` setup
   shift  FF     192              178         +217.7 ps, ``rst_n`` setup
   ====== ====== ================ =========== =======================================

In the shift rows the writer's own models have no arcs at the ports whose registers lie behind
a clock gate, since they are written with the gates' test input at 1, so 442 further slacks of
each corner are timed on the flat side only and fail as well. The shift check given the
functional views also failed with status 1 on R12, at 432 slacks of each corner that are timed
in one mode only.

12. Caveats
===========

The SRAMs have a typical Liberty view only, timed at SS and FF with a 10% derate. Every figure
that rests on it is an estimate: the timing of the paths into and out of the SRAMs at both
corners and the SRAM power (47.7 of 74.9 mW in R13). The static drop takes each SRAM at 4 mW, but the
SRAM power moves the worst drop by less than 0.3 mV.

Run R13 left no check open. Its tightest figures are hold at FF (+6.7 ps, after the route ECO's
6 ps hold margin) and setup at SS (+7.4 ps in the GHASH digit loop), so a top whose
clock reaches the block later than the mean insertion delay above, or whose grid drop exceeds
its share, eats into these first.

Release 1.1 accepts a session set up on a key handle that was never installed. From release 1.2
such a setup ends with ``ERROR`` (section 8). The weaknesses below are known and stay as they are.

* ``packet_count`` is read only for an invalid session. The flow generator must give the right
  count in every descriptor, because a wrong count in a valid session is not detected.
* The engine relies on the flow generator to split a piece's last beat (section 8). A beat that
  is not split ends the piece short and is counted in ``ERR_LENGTH``.
* Where a segment ends at the type byte and the piece's last byte closed the east beat before,
  the type byte leaves alone in the next cycle, 6 cycles after the record's last payload beat
  rather than at the fixed cipher latency (specification, section 7).
* Five mutants of the RTL survive the testbench. None of them changes the behaviour at the
  ports: three change no reachable state, and two change only timing of the command crossing
  that the specification leaves free.
* OpenSTA passes no clock edge through a clock gate whose test input is held at 1. The shift
  views and the clock report therefore hold that input at 0 in their own sessions (section 11).
* The flow's own final report reads a grid drop of 26%. It uses a vectorless power estimate at
  SS, which gives the standard cells 265 mW against 27.2 mW with the workload. The figures of
  section 10 are those of sign-off.
* The capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode.

13. Release 1.2
===============

Release 1.2 is laid out anew from release 1.1's RTL with the key-installed flags, the record
builder's mends, the planner's look-ahead, the keystream jobs issued ahead and the mends for
commands between descriptors, in release 1.1's
die and core (TLS Record Engine Specification, section 11.3). Its LEF view equals release 1.1's
but for its generator line, so the outline, the pin positions and layers of section 3 and the
supply pins of section 4 hold unchanged. Software must install every key handle again after a
core reset (section 8), and the flow generator's ``pay_tkeep`` on a ``pay_tlast`` beat is read as
its run of enables from lane 0 (specification, sections 4.3 and 6). Run R24 gives the figures
below. The views are committed in ``views/release12``, and the views check timed every port
through them within 0.1 ps of the flat design. The tightest hold, +5.2 ps at FF, lies inside the
block, from the keystream buffer's output register ``u_context_controller.u_keystream.keystream_block``
to ``u_record_builder.ekj0``. It is below the 6 ps margin for flat timing at the top, so a top
that times the block flat should check it, and hold from the input ports is known at sign-off
only to be at least that figure.

.. table::

   ================================= ==========================================================
   Figure                            R24
   ================================= ==========================================================
   setup, SS                         +10.2 ps (GHASH digit loop)
   hold, SS / TT / FF                +20.2 / +13.2 / +5.2 ps
   ``clk`` insertion, SS             382.3 / 432.7 / 490.3 ps (min / mean / max), skew 107.9 ps
   ``clk`` insertion, FF             233.4 / 265.5 / 305.3 ps, skew 71.9 ps
   port register skew, ``clk``, SS   21.3 ps from the mean (at most 50 ps), sign-off
   power, workload                   77.8 mW, of which SRAMs 47.7 mW
   static drop ``VDD`` / ``VSS``     1.57% (11.0 mV) / 2.02% (14.2 mV)
   left for the chip's grid          0.98% (6.8 mV), set by ``VSS``
   ================================= ==========================================================

