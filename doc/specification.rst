.. ------------------------------------------------------------------------------
.. specification.rst    TLS record engine specification
.. ------------------------------------------------------------------------------

=======================================
TLS Record Engine ``tls_record_engine``
=======================================

1. Design
=========

The TLS record engine encrypts TLS 1.3 application records with AES-128-GCM for 256 interleaved
sessions and places the records into TCP segments. It is one flat hard macro on the ASAP7 PDK,
clocked at 1.0 GHz. Plaintext and segment descriptors enter on the west edge, segments leave on the
east edge, and configuration uses APB on the south edge. Release 1.2 adds to release 1.1 the
key-installed flags (sections 2.2, 5.2 and 9), the record builder's mends (sections 4.3, 6, 7 and
8.1), the planner's look-ahead over same-session descriptors and the keystream jobs issued ahead
of the portions (sections 7 and 8.4), and is laid out anew with release 1.1's outline (section
11.3). Release 1.1 behaves as before, with installed keys usable across a core reset and a session
setup accepted on any key handle. The commit and the sign-off status of each release are given
once, in the repository's README (section Closed and open).

A descriptor describes one TCP segment of one session. The engine walks the segment's wire bytes
in order: bytes of a record that an earlier segment began, then whole records, then the start of
a record that a later segment of the same session continues. Each record is a 5-byte header, the
ciphertext of its plaintext followed by the inner content type byte, and a 16-byte tag
(RFC 8446, section 5.2). The nonce of a record is the session's static IV XOR its 64-bit sequence
number (RFC 8446, section 5.3). Encryption and tag follow FIPS 197 and NIST SP 800-38D.

The engine contains six units, listed below with their main contents.

.. table::

   ======================= ==================================================================
   Unit                    Contents
   ======================= ==================================================================
   ``record_builder``      payload intake, ``byte_aligner``, keystream XOR, type byte, tag and
                           header insertion, segment framing, output FIFO
   ``aes_core``            one AES-128 round unit iterated over two blocks in flight, on-the-fly
                           key expansion, composite-field S-boxes (``AES_CORES`` copies)
   ``ghash_unit``          32-bit digit-serial multiplier by H or H squared
   ``context_controller``  descriptor FIFO, segment planner, AES dispatch, keystream buffer,
                           context banks 0 to 4, context prefetch, write-back and bypass
   ``key_table``           key bank, hash-subkey bank, key install with H derivation,
                           key-installed flags
   ``apb_registers``       register file, command and status crossing, interrupt
   ======================= ==================================================================

The sizing parameter ``AES_CORES`` (2 to 4) is set from the first synthesis to the value that
meets the targets with a cell count nearest 50,000. The synthesized counts were 59,101 cells with
two cores, 65,641 with three and 72,567 with four. Two cores cannot hold the fixed tag latency
(section 7), so ``AES_CORES`` is 3.

The RTL that this specification describes is frozen at commit 569eae9. A later RTL change needs
a reason from a report, a review or a failing test.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

.. table::

   ============= =========================== ================== ===============
   Port          Function                    Period (func)      Period (shift)
   ============= =========================== ================== ===============
   ``clk``       core clock                  1.0 ns             10 ns
   ``apb_pclk``  APB clock                   10 ns              10 ns
   ============= =========================== ================== ===============

2.2 Resets
----------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are active low and
asynchronous to the clocks. Each is synchronized into its own domain by a reset synchronizer of
three plain flip-flops, which synchronizes assertion as well as release, so that every flip-flop
of a domain enters and leaves reset at the same clock edge. Every other flip-flop uses a
synchronous reset of control state only. The clock of a domain must run while its reset is low.

A reset takes effect at rising edges of the domain's clock, counted from the first edge that
samples it low (an edge close to the change may see either level). Up to and including the third
edge the domain takes transfers as usual, so a transfer completed there is taken by logic that is
not yet in reset and is then lost with the rest of the state. At the third edge the domain drives
its ready outputs low (``pay_tready``, ``desc_ready`` and ``seg_tvalid`` in the core,
``apb_pready`` on the APB side) and starts no new command or counter handshake across the domain
crossing. From the fourth edge its state is reset. After the reset rises, the ready outputs stay
low until the fourth edge that samples it high has passed. No port therefore completes a transfer
at an edge where the logic behind it is in reset.

At power-up the flip-flops and the SRAMs hold unknown values, and the synchronizers pass the first
reset on only from its third edge. Up to that edge the ready and valid outputs are undefined, and
the flow generator, the segmenter and the APB master must not take them as transfers. The first
reset brings both domains to the state given below, whatever they held before. The SRAM contents
are not reset, but the first core reset leaves every key handle not installed, so a handle must be
installed before a session is set up on it (section 5.2).

The minimum lengths below cover the synchronizers, the pipelines behind them and the command
handshake between the domains.

.. table::

   ================ ================================ =========================================
   Reset            Minimum low time                 Reason
   ================ ================================ =========================================
   ``rst_n``        40 ns (4 ``apb_pclk`` periods)   the APB side must see the core reset to
                                                     abort a command and flag lost sessions
   ``apb_presetn``  40 ns (4 ``apb_pclk`` periods)   at least three reset edges of the APB
                                                     side, of which the command handshake
                                                     needs one
   ================ ================================ =========================================

``rst_n`` is also the reset of the flow generator's payload and descriptor streams and of the
segmenter's input. While it is low, the flow generator holds ``pay_tvalid`` and ``desc_valid``
low and discards every descriptor and payload beat that the engine has not taken, including the
rest of a packet in transfer and the packets of descriptors already accepted. After the reset it
starts again with a new descriptor and its packets. The segmenter discards a segment whose
``seg_tlast`` it has not seen, and the next beat with ``seg_tuser[0]`` set opens a new segment. A
core reset alone has these effects:

* every session becomes invalid (the 256 session-valid flip-flops clear), and a command that
  was running is aborted with ``CMD_STATUS.ERROR``;
* the descriptor FIFO, the planner, the AES cores, the keystream buffer and the builder empty,
  and a segment that was leaving on the east port stops without ``seg_tlast``;
* every key handle becomes not installed (the 256 key-installed flip-flops clear). The keys and
  hash subkeys stay in their banks, also those of a ``KEY_INSTALL`` that the reset cut, but a
  ``SESSION_SETUP`` on a handle ends with ``ERROR`` until the handle is installed again
  (section 5.2);
* the error counters clear, and the APB side sets ``IRQ_STATUS.CORE_RESET``.

An APB access that starts while ``apb_presetn`` is low, or in the first cycles after it rises, is
held with wait states (section 5.1). An APB reset alone clears the APB registers (``IRQ_ENABLE``,
``IRQ_STATUS``, ``DATA0`` to ``DATA3``, ``SEQ_LO``, ``SEQ_HI``) and leaves the core, its
key-installed flags and its traffic untouched. ``CMD`` is reset by neither reset and reads the last
value written to it, which is unknown before the first write after power-up. A command that had
reached the core still runs to its end, and a new command waits (``CMD_STATUS.BUSY``) until it has.

An APB reset cuts every command whose ``CMD`` write completed before the reset ended off from its
issuer, also one written at the first three edges of the reset. The end of such a command is never
reported. ``CMD_STATUS`` reads ``BUSY`` while the command is still running or being acknowledged
across the crossing and 0 afterwards, ``IRQ_STATUS.CMD_DONE`` stays clear, and a ``SESSION_READ``
result is not loaded into ``DATA0`` to ``DATA3``, which keep 0. This holds whether the command
finished, failed, or was aborted by a core reset. Its action in the core may be done, partly done
(section 5.2) or not done. Software that needs the outcome issues the command again, since no
command depends on whether it has run before.

2.3 Modes
---------

Two modes are signed off. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1, ``clk`` runs at 100 MHz, the SRAM chip enables are held off and every clock gate is open.
Full scan uses the ``SDFH`` flops of the PDK, in one chain group per clock domain. The reset and
crossing synchronizers are kept out of the chains. The
synchronizers' outputs do not reset the domains while ``test_mode`` is 1, so that no flop outside
a chain can change the state of the chained ones.

3. Ports
========

The ports are listed below. Directions are seen from the engine.

.. table::

   ==================== ==== ===== ====== ======================================================
   Port                 Dir  Width Edge   Function
   ==================== ==== ===== ====== ======================================================
   ``clk``              in   1     south  core clock
   ``rst_n``            in   1     south  core reset, active low
   ``pay_tvalid``       in   1     west   payload beat valid
   ``pay_tready``       out  1     west   payload beat accepted
   ``pay_tdata``        in   64    west   plaintext bytes, lane 0 in bits 7:0 is first
   ``pay_tkeep``        in   8     west   byte enables, read only with ``pay_tlast``
   ``pay_tlast``        in   1     west   last beat of one record piece
   ``pay_tuser``        in   8     west   session ID
   ``desc_valid``       in   1     west   descriptor valid
   ``desc_ready``       out  1     west   descriptor accepted
   ``desc_data``        in   48    west   segment descriptor (section 4.1)
   ``seg_tvalid``       out  1     east   segment beat valid
   ``seg_tready``       in   1     east   segment beat accepted
   ``seg_tdata``        out  64    east   segment bytes, lane 0 first
   ``seg_tkeep``        out  8     east   byte enables, all ones but on the last beat
   ``seg_tuser``        out  9     east   bit 0 first beat of a segment, bits 8:1 session ID
   ``seg_tlast``        out  1     east   last beat of a segment
   ``apb_pclk``         in   1     south  APB clock
   ``apb_presetn``      in   1     south  APB reset, active low
   ``apb_psel``         in   1     south  APB3 select
   ``apb_penable``      in   1     south  APB3 enable
   ``apb_pwrite``       in   1     south  APB3 write
   ``apb_paddr``        in   12    south  APB3 byte address
   ``apb_pwdata``       in   32    south  APB3 write data
   ``apb_prdata``       out  32    south  APB3 read data
   ``apb_pready``       out  1     south  APB3 ready
   ``apb_pslverr``      out  1     south  APB3 error
   ``irq``              out  1     south  level interrupt, ``apb_pclk`` domain
   ``scan_en``          in   1     south  scan shift enable
   ``test_mode``        in   1     south  test mode
   ``scan_in``          in   9     south  scan chain inputs
   ``scan_out``         out  9     south  scan chain outputs
   ==================== ==== ===== ====== ======================================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``apb_pclk``. In the RTL ``scan_out`` is tied
low and ``scan_in`` is unread; the chains are stitched after placement.

4. Formats
==========

4.1 Descriptor
--------------

One descriptor describes one TCP segment. Its fields are given below.

.. table::

   ========== ==================== =========================================================
   Bits       Field                Meaning
   ========== ==================== =========================================================
   7:0        ``session``          session ID, 0 to 255
   21:8       ``segment_length``   wire bytes of the segment, 1 to 16,383
   36:22      ``record_length``    plaintext bytes of every record that starts in the
                                   segment, 1 to 16,384
   46:37      ``packet_count``     packets of the segment, 0 to 713
   47         reserved             must be zero
   ========== ==================== =========================================================

``record_length`` is checked even when no record starts in the segment.

``packet_count`` is the number of record pieces in the flow generator's layout of the segment
(section 4.3), and it must be correct in every descriptor. The engine reads it only for an invalid
session, whose record offset it cannot know (section 6). A segment holds at most 713 pieces. This
is reached with records of 1 byte by a segment of 16,383 bytes that begins on a record's plaintext
byte and so holds that byte, 711 whole records and the plaintext byte of one more.

4.2 Record
----------

A record of L plaintext bytes occupies W = L + 22 wire bytes, at record offsets 0 to W - 1:

.. table::

   ================= =================== ==============================================
   Record offset     Bytes               Content
   ================= =================== ==============================================
   0 to 4            header              ``17 03 03`` and L + 17 as a 16-bit big-endian
   5 to L + 4        ciphertext          plaintext XOR keystream
   L + 5             type byte           ``17`` XOR keystream
   L + 6 to L + 21   tag                 GCM tag
   ================= =================== ==============================================

The GCM inputs follow NIST SP 800-38D, section 7.1. The additional authenticated data is the
5-byte header. The ciphertext C has L + 1 bytes, ending with the type byte. J0 is the 12-byte
nonce followed by the 32-bit counter 1, and ciphertext byte c uses keystream block
E(K, nonce || (c / 16 + 2)), byte c mod 16. The length block is the 64-bit bit length of the
header (40) followed by the 64-bit bit length of C, (L + 1) * 8. The tag is
GHASH(H, header, C) XOR E(K, J0) with H = E(K, 0^128).

4.3 Segment layout and record pieces
------------------------------------

Each session keeps a record offset P (0 to W - 1) and the plaintext length L of the record in
progress. P = 0 means that the next wire byte of the session starts a new record. A segment of N
wire bytes is laid out by this rule, which the flow generator must also follow:

1. While bytes remain in the segment: if P = 0, a new record starts with L = ``record_length``
   of this descriptor and the session's next sequence number.
2. The segment takes T = min(bytes remaining, W - P) bytes of the record, its record offsets P
   to P + T - 1. This part of one record in one segment is called a portion.
3. P advances by T. When P reaches W the record is complete, P returns to 0 and the sequence
   number advances by one.

The flow generator keeps P and L of every session itself and lays out every segment by this rule,
also while the session is invalid in the engine. Software sets a session up only at a record
boundary, where both sides start at P = 0.

The plaintext bytes of a portion (record offsets 5 to L + 4 inside it) form one record piece. The
flow generator sends each piece as one packet: it starts at lane 0, every beat but the last carries
8 bytes, and the last beat carries ``pay_tlast`` with its byte count in ``pay_tkeep`` (ones from
lane 0 up, so ``8'h07`` is three bytes). The engine takes the byte count of a ``pay_tlast`` beat as
its enables from lane 0 up to the first clear one. No beat carries bytes of two pieces. A portion
without plaintext bytes has no packet. Packets arrive in the order of their descriptors, and within
a segment in the order of its portions. Every beat carries the descriptor's session in
``pay_tuser``.

The last beat is split in two where its bytes would fill the end of one east beat and the start of
the next, and that next east beat holds no tag byte. This is the case when the piece ends its
segment (the segment ends at the piece's last plaintext byte or at the type byte after it), and
when the portion holds the type byte and the type byte falls on lane 7 of the next east beat. The
first of the two beats carries the bytes up to the east beat boundary without ``pay_tlast``, and
the second carries the rest with ``pay_tlast``. The east lane of a piece's first byte is its
position in the segment modulo 8, which the flow generator knows from its layout.

The ciphertext, the type byte and the tag of a record are computed in the segment that carries
the record's last plaintext byte, even where they lie beyond its end. Bytes beyond its end (the
type byte, tag bytes or both) are kept in the session's context and open the session's next
segment.

4.4 Segment output
------------------

Each segment leaves the east port as one packet of ceil(N / 8) beats holding its N wire bytes in
order, lane 0 first. Every beat but the last has ``seg_tkeep`` all ones. The first beat has
``seg_tuser[0]`` set, every beat has the session in ``seg_tuser[8:1]``, and the last beat has
``seg_tlast``. Segments leave in descriptor order. A descriptor that is dropped (section 6)
produces no segment.

5. Registers and Commands
=========================

5.1 Register map
----------------

The registers are 32 bits wide at the byte addresses below. An access to any other address, or a
write to a read-only register, is answered with ``apb_pslverr`` and changes nothing. Reads have no
side effects. Bits outside the named fields read 0, and writes to them are ignored.

APB accesses complete in two cycles (no wait states), except where an access is in progress while
``apb_presetn`` is low or in the first cycles after it rises. Such an access waits until the counter
mirrors hold a value, and it completes by the eleventh ``apb_pclk`` edge that samples
``apb_presetn`` high. After an APB reset alone, an access held from the reset completes at the sixth
edge. The later bound is reached where ``rst_n`` rises with or shortly after ``apb_presetn``,
because the core then restarts for 40 ``clk`` cycles before it sends its first counter snapshot.

.. table::

   ======= ================= ====== =================================================================
   Address Name              Access Content
   ======= ================= ====== =================================================================
   0x000   ``ID``            RO     ``32'h544C_5331``
   0x004   ``STATUS``        RO     bit 0 ``CORE_READY`` (core out of reset), bit 1 ``CMD_BUSY``
   0x008   ``IRQ_STATUS``    W1C    bit 0 ``CMD_DONE``, bit 1 ``CORE_RESET``, bit 2 ``ERROR``
   0x00C   ``IRQ_ENABLE``    RW     enables of the same bits
   0x010   ``CMD``           RW     bits 3:0 opcode, bits 15:8 session, bits 23:16 key handle;
                                    a write starts the command
   0x014   ``CMD_STATUS``    RO     bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERROR``
   0x020   ``DATA0``         RW     command data, bytes 0 to 3 (byte 0 in bits 31:24)
   0x024   ``DATA1``         RW     command data, bytes 4 to 7
   0x028   ``DATA2``         RW     command data, bytes 8 to 11
   0x02C   ``DATA3``         RW     command data, bytes 12 to 15
   0x030   ``SEQ_LO``        RW     initial sequence number, bits 31:0
   0x034   ``SEQ_HI``        RW     initial sequence number, bits 63:32
   0x040   ``ERR_DESC``      RO     descriptors dropped for a format error
   0x044   ``ERR_SESSION``   RO     descriptors dropped for an invalid session
   0x048   ``ERR_LENGTH``    RO     record pieces too short or too long
   0x04C   ``ERR_USER``      RO     payload beats whose ``pay_tuser`` differs from the session
   0x050   ``SEQ_WRAPS``     RO     sequence numbers that wrapped from 2^64 - 1 to 0
   ======= ================= ====== =================================================================

The five counters are 16 bits wide, count in the core domain, saturate at 65,535 and clear on a
core reset or the ``CLEAR_COUNTERS`` command. The APB side mirrors them, and a mirror is at most
32 ``apb_pclk`` cycles old. ``IRQ_STATUS.ERROR`` is set when a mirrored counter changes to a
larger value. The mirrors keep their values through an APB reset, and their first update after
it sets no ``IRQ_STATUS.ERROR``. ``IRQ_STATUS.CORE_RESET`` sets once per core reset, when
``STATUS.CORE_READY`` falls, so a W1C during the reset clears it. A fall during an APB reset sets
nothing. ``irq`` is high while any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is set.

5.2 Commands
------------

A write to ``CMD`` while ``CMD_STATUS.BUSY`` is clear starts a command: ``BUSY`` sets and ``DONE``
and ``ERROR`` clear. When the core has finished it, ``BUSY`` clears and ``DONE`` and
``IRQ_STATUS.CMD_DONE`` set. ``ERROR`` sets with ``DONE`` when the command fails. A write to
``CMD``, ``DATA0`` to ``DATA3``, ``SEQ_LO`` or ``SEQ_HI`` while ``BUSY`` is set, or to ``CMD`` while
``STATUS.CORE_READY`` is clear, is answered with ``apb_pslverr`` and ignored, so the command data
stays stable while the core reads it.

The core takes a command in order with the descriptors: it stops accepting descriptors, lets
every accepted descriptor finish (planner, AES jobs, builder and the builder's context
write-back), runs the command, and then accepts descriptors again. The opcodes are listed below.

.. table::

   ====== ==================== ======================================================================
   Opcode Name                 Action
   ====== ==================== ======================================================================
   1      ``KEY_INSTALL``      key handle h gets the key ``DATA0..DATA3``; H = E(K, 0^128) is computed
                               by an AES core, and the key and H are written to their banks in
                               the same cycle, in which h becomes installed
   2      ``SESSION_SETUP``    if key handle h is installed, session s gets h, IV ``DATA0..DATA2``
                               (12 bytes), sequence number ``SEQ_HI:SEQ_LO`` and record offset 0,
                               and becomes valid; otherwise the command is refused (below)
   3      ``SESSION_READ``     ``DATA0`` = sequence number bits 63:32, ``DATA1`` = bits 31:0,
                               ``DATA2`` = valid (bit 31), key handle (bits 23:16), record length
                               (bits 14:0), ``DATA3`` = record offset P (bits 14:0). At P = 0 the
                               record length is that of the last record, 0 after
                               ``SESSION_SETUP``. The other bits read 0 once s has been set up.
                               Before its first setup after power-up the fields and those bits
                               hold the banks' unknown contents, and the valid bit is 0.
   4      ``SESSION_CLOSE``    session s becomes invalid. Its stored fields stay, so
                               ``SESSION_READ`` shows them with the valid bit clear.
   5      ``CLEAR_COUNTERS``   the five error counters clear
   ====== ==================== ======================================================================

Any other opcode ends at once with ``ERROR`` set and no action. From release 1.2 a
``SESSION_SETUP`` on a key handle that is not installed is refused with ``ERROR`` set and no
action in the first cycle of its drain, one cycle after the core takes it. It does not wait for
the accepted descriptors to finish, and the session's valid bit, its banks and the error
counters stay as they were. A handle is installed from the cycle of its install's two bank writes
until the next core reset, which clears the flags of all 256 handles. An APB reset leaves the
flags unchanged.

A command that a core reset aborts ends with ``ERROR`` set, and its action may be partly done (an
IV written, the session left invalid). A ``KEY_INSTALL`` is never partly done, because its two
bank writes fall in one cycle. The handle keeps its old key and H or holds the new pair, never a
mix, and in either case the reset leaves it not installed. Software therefore installs it again
before it sets a session up on it. A command that an APB reset cuts off from its issuer reports
no end at all (section 2.2). A key install changes the key of every session that uses the
handle, from the next descriptor on, and the handle stays installed.

6. Errors
=========

Errors never stop the engine. Each one is counted in the counter named below.

.. table::

   ====================================== ================= ==================================================
   Case                                   Counter           Behaviour
   ====================================== ================= ==================================================
   reserved descriptor bit set,           ``ERR_DESC``      descriptor dropped, no packet consumed, no
   ``segment_length`` 0, or                                 segment sent, session state unchanged
   ``record_length`` 0 or over 16,384
   descriptor for an invalid session      ``ERR_SESSION``   nothing is laid out, exactly ``packet_count``
                                                            packets are consumed up to their
                                                            ``pay_tlast`` and dropped, and no segment is
                                                            sent
   piece too short (``pay_tlast``         ``ERR_LENGTH``    the missing bytes are taken as zero plaintext,
   before the piece's byte count, or a                      the segment is sent with its full length
   ``pay_tlast`` beat that counts fewer
   bytes than the piece needs)
   piece too long (no ``pay_tlast`` on    ``ERR_LENGTH``    the extra bytes are consumed and dropped up to
   the beat with the piece's last byte,                     ``pay_tlast``
   or a ``pay_tlast`` beat that counts
   more bytes than the piece needs)
   ``pay_tuser`` differs from the         ``ERR_USER``      counted once per beat, the beat is used
   descriptor's session
   sequence number wraps                  ``SEQ_WRAPS``     the record is sent, with sequence number 0 next
   ====================================== ================= ==================================================

The block counter of a record never wraps, because a record of 16,384 bytes uses counters 1 to
1,027. The record offset and the counters of the planner are wide enough for the largest record
and segment.

7. Throughput and Latency
=========================

The figures below hold without back-pressure from the east port (``seg_tready`` high).

**Block interval.** Within one record, the engine sustains one 16-byte block every 4 cycles,
limited by the GHASH unit (with ``AES_CORES`` = 2 it would be 5.5 cycles, limited by the AES
cores). This holds across back-to-back segments of the session, whatever their length and however
many short segments follow one another, and a same-session segment boundary adds no bubble. The
engine takes at most one west beat a cycle, so a block whose bytes come in more than four west
beats (a split last beat, a segment of one beat and the first beats of the next segment) takes one
cycle more for each beat past the fourth. A keystream block reaches the builder 26 cycles after the
planner lays out the portion that asks for it, so the job unit issues a record's keystream jobs
ahead of its portions (section 8.4). A record adds three GHASH jobs (header, length block, and a
separate last block when the type byte stands alone) and one AES job (E(K, J0)). The block interval
is measured over the plaintext of records that span several segments, from the acceptance of the
beat that completes a record's first block to the acceptance of its last, less one cycle for each
beat past the fourth of a block, divided by its number of 16-byte blocks.

**Cipher latency.** The latency of a ciphertext beat is counted from the cycle in which the west
beat that completes an east beat is accepted to the cycle in which that east beat is first presented
with ``seg_tvalid`` high, with ``seg_tready`` held high. An east beat that holds ciphertext of
plaintext bytes and no byte of its own record's tag is completed by the west beat that supplies its
last plaintext byte. This includes a beat that begins with type or tag bytes of an earlier record,
carried or not, and then holds ciphertext. With the split last beat of section 4.3, every such east
beat is completed by a west beat of its own. The cipher latency is fixed at ``CIPHER_LATENCY`` = 5
cycles.

An east beat can still hold the type byte alone, when a segment ends at the type byte and the
piece's last byte closed the east beat before. The type byte depends on no payload byte, and that
beat is presented in the cycle after the beat before it, 6 cycles after the record's last payload
beat.

Every other east beat has no fixed latency. This covers a beat that holds only header bytes or
carried bytes, and a beat with bytes of its own record's tag before the tag's last beat. Such
beats leave in order, and their timing is free.

**Tag latency.** The tag latency is counted from the cycle in which a record's last payload beat
is accepted to the cycle in which the east beat that carries the tag's last byte is presented,
within the segment that carries the record's last plaintext byte. Where that segment ends inside
the tag, the count is to its last beat. Where it ends before the tag, no tag latency is counted for
the record. The tag latency is fixed at ``TAG_LATENCY`` = 15 cycles. Tag bytes carried into a later
segment leave at that segment's start.

The tag latency holds when the east beat carrying the tag's last byte holds no byte of the next
record's ciphertext, or when the first beat of the next record's piece is valid by the cycle in
which the engine raises ``pay_tready`` for it. Where that beat comes later, the east beat waits for
it and is presented ``CIPHER_LATENCY`` cycles after that beat is accepted. This is the only case in
which the flow generator's timing moves an east beat.

The shared beat also fixes the cycle in which the next record's only beat is taken. In a segment
of back-to-back records of one beat each, the first beat of a record is taken 10 cycles after the
last beat of the record before where the tag's last east beat also holds the new record's first
ciphertext byte, and 11 cycles after it otherwise. Each such record needs two AES jobs (E(K, J0)
and one keystream block). Three cores supply them in 7.3 cycles, so the tag latency stays fixed.
Two cores would need 11 cycles, so a long run of records 10 cycles apart would fall behind and
move its tag beats. This is why ``AES_CORES`` is 3.

A piece with a length error (section 6) is a fault of the flow generator, and the latencies are
not fixed from that piece to the end of its segment. After a short piece the engine may already
have taken the next beat, in the cycle after ``pay_tlast``. That beat is kept and used as the
first beat of the next piece, and its east beat leaves once the short piece has been filled, so its
latency is not fixed either. The kept beat does not hold up a command: the command runs once the
accepted descriptors have finished, and the beat waits for the descriptor of its piece.

Between records, between segments and at a session switch, ``pay_tready`` stays low for as long as
the GHASH jobs, the keystream and the output slots of the next beat need, so that the latencies
above never depend on traffic.

8. Units
========

8.1 Record builder
------------------

The builder's data path is fixed: input register at the west pins, keystream XOR, byte aligner,
framer, output register at the east pins. It accepts a payload beat only when its keystream, its
GHASH job slot and its output slot are sure, so the latencies do not depend on traffic. It
follows the portion stream of the planner (section 8.4). The ciphertext bytes of each record are
gathered into 16-byte blocks on the record's block grid, and each block is given to the GHASH unit
in the cycle after the beat that completes it is accepted.

The builder plans every beat of a piece from the portion entry, including the split last beat of
section 4.3. A piece's first beat normally waits one cycle after the last beat of the piece before.
Where a segment ends inside a record's plaintext and the next segment of the same session goes on
with that record in the live context, its first beat is taken in the cycle right after, so that
the extra beat of a split costs no cycle of the block interval. The builder holds two portions
(slots 0 and 1) and, in front of them, an entry register, a second register behind it and a third
that takes a portion arriving while both are held, so that the stream's ready is a flip-flop.
Slot 1 loads from the entry register in the cycle in which slot 0 advances, each register moves up
as the one ahead of it moves on, and the first beats of the entry and second portions are planned
a cycle ahead, so that a run of one-beat pieces hands on from portion to portion without a gap
wherever their portion entries and keystream are there (section 7). The lanes of a ``pay_tlast``
beat past its run of enables from lane 0 are zero plaintext.

E(K, J0) of a record leaves the keystream stream into one of two registers, so that the next
record's E(K, J0) can be taken while the current record's tag mask is still being formed. Without
the second register, the last beat of a one-beat record would wait about 5 cycles for its own
record's length block.

8.2 GHASH unit
--------------

The GHASH unit multiplies one 32-bit digit of (Y XOR C) by the operand each cycle, in Horner order
from the highest-degree digit, four cycles a block. The operand register holds H or H squared
and is replicated to cut its fanout across the array. H squared is a linear map of H, computed by
an XOR network when H is loaded. At a record's start the header block and the length block are
multiplied by H (the header block has two nonzero digits, so it takes two cycles). The length
product L·H is added to E(K, J0) and kept as the record's tag mask M. The record's last block is
multiplied by H squared, so that the tag is S = X·H² XOR M, where X is the last block XOR the hash
before it, and the length block costs no cycle at the end. The digit loop is single-cycle with no
timing exception.

The unit's jobs and their lengths are listed below. A job accepted in cycle t runs in cycles t+1 to
t+D, and its result is registered at the end of cycle t+D. The next job can be accepted in cycle
t+D.

.. table::

   ======== == ===============================================
   Job      D  Action
   ======== == ===============================================
   LOAD     1  Y = block (context restore)
   AAD      2  Y = header block · H
   LEN      4  result = length block · H, Y unchanged
   DATA     4  Y = (Y XOR block) · H
   LAST     4  Y = result = (Y XOR block) · H²
   ======== == ===============================================

8.3 AES cores
-------------

Each core has one round unit split into two pipeline stages (the first half of the composite-field
S-box, then the second half with the affine map, ShiftRows, MixColumns and AddRoundKey). Two blocks
are in flight and alternate between the stages, and the key expansion runs alongside for each.
One core finishes two blocks in 22 cycles, and every job takes the same fixed latency, so jobs
issued round-robin over the cores return in issue order. Two cores supply one block per 5.5 cycles
and three cores one per 3.67 cycles.

8.4 Context controller
----------------------

The planner takes descriptors from a FIFO of 8 in order. For each descriptor it checks the format,
reads the session's valid bit, state (bank 4), IV (bank 3) and key (bank 5), lays out the segment
by section 4.3, and writes the new state back to bank 4 before it reads the state of the next
descriptor, so its own reads never need forwarding. Such a descriptor takes three cycles (format
check, state read, setup) before its first portion and one after its last (write-back).

A well-formed descriptor of the same valid session that stands at the head of the FIFO while the
current one is laid out is taken at once. It is laid out from the state that the planner holds, in
the cycle after the current descriptor's last portion, with the IV and key already read and no bank
access, so a run of same-session descriptors is laid out at one portion a cycle. The state is
written back once no such descriptor waits: before a descriptor of another session or a malformed
one, and when the FIFO runs empty. A command's drain and ``SESSION_READ`` therefore always find the
state in bank 4.

For each portion the planner sends the builder one portion entry and the job unit one copy. The
portion asks for E(K, J0) if the record starts in it, then for one keystream block for every
ciphertext block whose first byte it processes, so a block shared by short segments is issued once.
A portion processes the ciphertext bytes of its own plaintext, and also the type byte when it
carries the record's last plaintext byte. The planner holds at most ten portions ahead of the
builder's beats: its portion register, the portion FIFO of 4, and the builder's three entry
registers and two slots (section 8.1).

The job unit issues a job only when its result has a reserved place in the keystream buffer (8
blocks). Once the jobs of a portion are issued, it goes on with the record's next counter blocks
(jobs ahead) up to the record's last block. A keystream block reaches the builder 26 cycles after
the planner lays out the portion that asks for it (3 cycles to the job unit's issue register, 21
in the AES core, 2 into the buffer's output register), and ten portions of one beat each last fewer
cycles than that, so without jobs ahead a run of short segments would wait for its keystream. The
first portion of a carried descriptor that goes on with the record merges into the issue register
at once and claims the jobs ahead that it needs. The buffer shows the builder only blocks that a
portion has claimed. Any other portion enters the issue register once the jobs of the portion
before have been issued, and first discards the jobs ahead that are left. A command discards them
as it starts to drain. A discard also takes the job unit's next counter back to the first
discarded block, so that the record's next portion is issued its own counters after a command that
ends without a drain. A discarded job's place is freed when its result arrives, and a record
resumed later issues those blocks again.

For an invalid session the planner lays out nothing. It sends one drop portion for each packet of
``packet_count``, and the builder consumes each such packet up to its ``pay_tlast``. The length of
a dropped packet is not known, so its beats are taken every other cycle, and the first beat of the
next packet is never taken before ``pay_tlast`` has been seen.

The portion entry carries the session, the key handle, the record length L, the portion's first
and last record offsets, whether it is the first or the last portion of its segment, and whether
the session was invalid (a drop portion).

8.5 Context save, restore, prefetch and bypass
-----------------------------------------------

The builder keeps the live context of one session: the hash Y (or the finished tag while its bytes
are carried over), the tag mask M, the unfinished ciphertext block U (its k ciphertext bytes
together with the 16 - k unused keystream bytes, so that a record that goes on in a later segment
never needs that counter block again) and the hash subkey H. Bank 0 holds Y or the tag, bank 1
holds M, bank 2 holds U, and H is read from bank 6 by key handle.

When a segment follows of the same session and key handle, the live context is used as it is
(bypass). When another session follows, the live context is written back once the old segment's
GHASH jobs are done, and the new session's context is loaded. To hide the bank latency, the
builder prefetches the next segment's context into a staging register as soon as the next
segment's first portion entry is visible, but never before the current segment has become live,
so at most one segment is looked ahead. A prefetch of session s takes its data from the write-back
register if s was written back and the write has not reached the banks yet, and from the banks
otherwise. A write-back wins a bank cycle over a prefetch read, which then reads in the next cycle.
The GHASH accumulator is restored from the staging register with a LOAD job, never from the SRAM
output directly.

With these rules a session that returns after a short segment of another session (A, B, A) always
restores the context that A's first segment wrote back: A's write-back happens before B's segment
becomes live, and A's prefetch happens after it. The model of these rules and its check are
described in the model note of the project. An APB command writes back the live context and empties the staging register, so the next
segment after a command always loads its context from the banks.

9. Memories
===========

All seven SRAMs are ``fakeram_256x128`` macros of the platform: single port, full-word write, read
data 218 ps after the clock and a typical-only Liberty view, timed with a 10% derate. Each is
16.72 x 84.00 um with all pins on its west edge in M4. They stand behind the ``sram_256x128``
wrapper, which holds the chip enable off in shift mode.

.. table::

   ==== =============== ===============================================================
   Bank Instance        Contents
   ==== =============== ===============================================================
   0    ``u_ctx_hash``  GHASH partial Y, or the finished tag while it is carried over
   1    ``u_ctx_ekj0``  tag mask M = E(K, J0) XOR L·H of the record in progress
   2    ``u_ctx_block`` unfinished block U: its ciphertext bytes and unused keystream
   3    ``u_ctx_iv``    static IV
   4    ``u_ctx_state`` sequence number, record offset, record length, key handle
   5    ``u_key``       AES keys, by key handle
   6    ``u_hkey``      hash subkeys, by key handle
   ==== =============== ===============================================================

Session validity is kept in 256 flip-flops of ``context_controller``, and the installed state of
each key handle in 256 flip-flops of ``key_table``. Neither is kept in a bank, so that ``rst_n``
clears both through the core reset synchronizer. A key-installed flip-flop is set in the cycle of
its handle's two bank writes. The flag of the command's handle is read through a 256-to-1
multiplexer into one more flip-flop every cycle, and the command logic tests that flip-flop in
the first cycle of a ``SESSION_SETUP``'s drain, so that no path runs from the handle through the
multiplexer into the command sequencer. The flags are 257 flip-flops with their write decode and
read multiplexer.

10. Floorplan
=============

The core area is (synthesized standard-cell area + 9,831 um² of SRAM) / 0.52, the starting
utilization, in a 1.5:1 rectangle with its long side west to east, and the die adds a margin of
2 um on every side. The outline was fixed at RTL freeze, and the specification's outline limit is
a die area of at most 37,600 um². Run R9's die measured 37,374.9 um². The SRAMs are 84 um tall, so
they stand upright in one row along the north edge, banks 3, 4 and 5 in the west group over the
planner and the AES cores, and banks 0, 1, 2 and 6 in the east group over the GHASH array. SRAMs
are paired back to back so that two pin edges face one channel of logic, and every SRAM input has
room for about five hold buffers.

.. table::

   ======================= ========================================================
   Region                  Placement
   ======================= ========================================================
   west band               input registers, descriptor FIFO, planner, byte aligner
   middle, south band      AES cores, keystream buffer
   east-center             GHASH array and tag
   east band               framer, output FIFO, ``seg_*`` pins
   south edge              APB registers and crossings, clock, reset and test pins
   ======================= ========================================================

Pins of each interface are centered on their edge, in M4 and M6 on the west and east edges and
in M5 and M7 on the south edge. The power grid has M1 and M2 rails, M5 and M6 straps that also
reach the SRAMs' M4 rails, and a mesh on M8 and M9 with the supply pins on M9. Signals route on M1
to M7.

11. Clocking
============

``clk`` enters on the south edge and drives one tree for the flops, the clock gates and the SRAM
clock pins. Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``) switch the
wide registers that load under an enable. ``apb_pclk`` drives the APB unit alone. The only paths
between the domains are the command and status crossings of ``apb_registers``, through two-flop
synchronizers behind ``sync_2ff`` and data held stable while a synchronized handshake is
pending, and the reset synchronizers.

11.1 Clock tree
---------------

The tree is built from ``BUFx12`` buffers under a ``BUFx24`` root and routed on M5 and M6, so its
wires are estimated with the resistance of M5 rather than the platform's default. The tree builder
puts the clock gates on a tree of their own and each gate's registers on a subtree below it, and
the 70 gated branches then differ in their mean arrival by about 105 ps. The project's own steps
after the tree is built, in the order that they run, are listed below.

.. table::

   ==================== ==========================================================================
   Step                 Action
   ==================== ==========================================================================
   gated roots          A gated tree's root buffer that the tree builder placed more than 10 um
                        from its ``ICGx1`` is moved beside the gate, so that the weak gate drives
                        one short wire and its delay tracks the other branches across corners.
   leaf buffers         A leaf buffer whose sinks are all flop clock pins moves to the centre of
                        its sinks when the tree builder left it more than 15 um away, as it does
                        at the taps of a gated tree, so that the buffer above drives the distance.
   far sinks            The sinks of a leaf net that reaches more than 100 um from its driver,
                        those beyond 67 um, move to a new ``BUFx12`` halfway between the driver
                        and their centre, so that no clock pin's slew exceeds the limit at TT.
   branch balance       Each branch (a clock gate, or the root of the ungated register tree) whose
                        mean register arrival lies below the latest branch's gets ``BUFx4``
                        stages of about 24 ps each ahead of its gate, in two passes against a
                        fixed target.
   SRAM clocks          The SRAM clock pins are held out of the tree builder. Each SRAM then gets
                        its own ``BUFx12`` beside its clock pin, fed from a net of the ungated
                        tree and delay stages, so that it is clocked about 40 ps ahead of the
                        mean register arrival. The SRAM inputs need 50 ps of hold, and their setup
                        has the room.
   chain order          Each scan chain keeps its flops but is stitched again so that the flops
                        of one leaf net follow each other, which leaves a chain's skew only at its
                        leaf boundaries.
   chain heads          Each chain head gets two ``BUFx2`` stages beside its SI pin, about 40 ps
                        at SS and 20 ps at FF, because the scan inputs' minimum delay counts from
                        the mean arrival and a head on a late leaf has little hold margin.
   port budgets         The constraints are read again, so that the port delays count from the
                        mean arrival of the balanced tree.
   repair               Slew, load and fanout, then setup and hold at both corners. The flow alone
                        limits fanout to 32, because the slew of larger nets after routing
                        exceeded its estimate by up to 43%. Setup is repaired with a margin of
                        15 ps and hold with 12 ps, and the margins are repeated after global
                        routing, where each hold miss that the resizer leaves gets a ``BUFx2``
                        of its own beside the pin. SRAM inputs keep 28 ps there, because their
                        wires lose more hold slack to the extraction than other endpoints.
   ==================== ==========================================================================

Insertion delay, skew and clock slew are measured in each mode at both corners on the final
layout by ``make clock-report``.

11.2 Repair on the routed design
--------------------------------

Placement and global-route estimates leave a few misses that only the extracted wires show. A
route ECO (``flow/route_eco.tcl``) runs on the detailed-routed design before the fillers; its
report is ``5_3_route_eco.rpt`` among the flow's reports. It extracts the routed wires in a second
OpenROAD process, since the extraction rewrites the wires of the database that it reads, and reads
them for the slow and the fast corner. It then repairs in two steps.

Setup at the slow corner is repaired first by threshold-voltage swaps. Every LVT cell on the data
path of an endpoint with less than 5 ps of slack becomes its SLVT twin, pass after pass. A swap
keeps the cell's outline and pins, so no wire changes.

Two steps then prepare the repair. Sign-off times each corner alone, and its port budgets count
from the register nearest that corner's mean clock arrival, while the flow's constraints, with
both corners loaded, hold the register nearest the mean of both. At the fast corner that register
can be later than the mean (12.6 ps in run R21), and every hold check from an input port then
reads better here than at sign-off. The ECO reads each input's reference register from the
loaded constraints and its lateness against the mean at the fast corner, and an input endpoint
whose hold slack falls short of the 6 ps margin plus that lateness gets ``BUFx2`` buffers at its
pin, one for each 9 ps. A clock leaf with a sink over 57 ps at the slow corner is split as a
far leaf is (section 11.1), with its own farthest sink as the reach. Such leaves are short and
wire-bound, and read about 3% less at TT, where the 60 ps limit applies.

Slew and capacitance (10% margin), setup (5 ps) and hold (6 ps at both corners) are then repaired
with new or resized cells. The hold margin covers the 4 to 6 ps by which hold inside a block
reads worse in flat timing of the chip than in the block alone. Only the new and resized cells
are placed, with every other cell locked. Without a new, resized or moved cell the router is
not run.

The detailed router then routes every net again, from the kept global routes of the unchanged
nets and new ones of the changed nets (routed globally first), with the settings of the main
route. The step fails if the router ends with a violation or an unrouted net. The new wires are
extracted, and a second pass of swaps repairs setup on them. The report lists every swapped,
new, resized or moved cell, and every endpoint below the margins at the first extraction with
its slack before and after. The full route costs one detailed route (2,737 s and 32.5 GB at 12
threads in run R13) and moves the slack of paths that the repair did not touch.

Three ways of routing only what changed were tried, and none is used
(``runs/route_eco_trials.rst``). Routes of the changed nets beside the old wires in the ECO's
own database stopped with DRT-1231 (a pin without an access point) on flops that the repair had
not touched: trial E8 with the changed nets alone, and trial E10 with their neighbours within
1 um as well and three attempts, each after removing the wires of the net that the last stop
named. The third way, a scratch session, stays in the flow behind the setting
``tls_eco::route_scope`` (``changed``; the default is ``full``), with
``flow/route_eco_scratch.tcl`` and ``flow/route_eco_scratch.py``. The repaired design is written
as DEF without the wires of the nets whose pins changed, and a second OpenROAD process reads it.
There the wires of every signal net that crosses a changed cell on M1 to M3 (the cell's outline
grown by 0.1 um; clock nets excepted) are removed too, and every other signal net becomes a
special net whose wires are special wiring, so the global and detailed routers route only the
listed nets and treat every held wire as a fixed shape. The routed nets' wires are copied into
the ECO's database path by path, and ``scripts/route_eco_check.py`` compares the wires of every
signal net shape by shape: each routed net must equal the scratch route, and every other net
its wires before the ECO. Any failure on that way leaves the full route as the fallback. In run
R16 it routed 126 nets with no router violation in 515 s and kept the wires of the other 73,134,
but sign-off found 15 corner-to-corner spacing markers on M2 and M3 next to the new wires,
which the scratch session's router had not reported (it ended with no violation).

11.3 Release 1.2
----------------

Release 1.1's RTL, testbench and scripts stay as they are, so that ``make signoff-release11`` still
rebuilds and signs off its database. Release 1.2's changes are patches, which ``make`` applies in
order to a copy of the sources under ``build/release12/src``: those in ``eco/`` add the
key-installed flags (RTL, testbench, reference model and test cases), and those in ``release12/``
the record builder's mends, the planner's look-ahead, the jobs ahead and the mends for commands
between descriptors (RTL and testbench). The copy goes through the release's flow from synthesis
to GDS in a work folder of its own (``build/flow_release12``), with every script and setting of
release 1.1 but two. The die (0, 0)
to (235.495, 158.338) um and the core from (2, 2) um to 2 um inside the die are given in place of
the utilization, so that the outline, the pins and the supply pins stay where release 1.1 has
them. The tree stage splits leaves whose far sinks lie beyond 80 um rather than 100 um
(``TLS_LEAF_REACH``). Release 1.2 synthesizes to 19,229 um² with the SRAMs as the floorplan
check counts them, 3.5% more than release 1.1, so the starting utilization is 53.9% rather than
52% (run R24). The sign-off configuration is ``signoff/tls_record_engine_release12.toml``, with
the same limits (``make signoff``).

The script ``eco/eco1_insert.py`` and the ``make eco1`` targets, which insert the key-installed
flags into release 1.1's final database as a functional ECO, are not used by release 1.2
(``eco/README.rst``).

12. Test
========

Every flop but the synchronizers is an ``SDFH`` scan flop. ``SDFH`` has only an inverted output,
so every link of a chain inverts, and the chain file written by the flow gives the parity of each
position. The chains are stitched after global placement (``scan_chains.txt``) and reordered by
clock leaf in the clock tree step, which writes the new order to a file of its own
(``scan_chains_cts.txt``). A database from the clock tree on must be read with the second file.
Chains 0 to 7 hold the ``clk`` flops in eight strips from west to east, and chain 8 the
``apb_pclk`` flops. Each ``scan_out`` is the last flop's output gated with ``scan_en``, so it is
low in function. The flops kept out of the chains are listed below.

.. table::

   ================================================= ====================================================
   Flops                                             Reason
   ================================================= ====================================================
   ``u_core_reset_sync``, ``u_apb_reset_sync``       reset synchronizers: their first stage takes the
                                                     asynchronous reset, and a scan path through them
                                                     would shift into a metastable stage
   ``stage1`` and ``sync_out`` of each ``sync_2ff``  crossing synchronizers: the first stage takes a
                                                     signal of the other clock, and no chain may end
                                                     on it
   ================================================= ====================================================

13. Hand-off Views
==================

The block is handed off as the views below, which ``make views`` builds from the final database
into ``build/views``. The LEF abstract and the two Liberty views are also committed in ``views/``,
and sign-off compares them with the ones just built. Times are in ps and capacitances in fF.

.. table::

   ========================= ===============================================================
   View                      Content
   ========================= ===============================================================
   GDS                       the final layout that sign-off judged
   LEF                       outline, signal pins on M4 to M7 at their edges, ``VDD`` and
                             ``VSS`` on M9, obstruction of M1 to M8 over the whole die
   Liberty SS and FF         cell ``tls_record_engine`` in the libraries
                             ``tls_record_engine_ss`` and ``tls_record_engine_ff``, functional
                             mode
   netlists                  the final netlist, without and with supply connections, fillers
                             and taps left out
   SPEF                      the extracted parasitics, one file for each corner
   SDC                       one self-contained file for each mode, with the port budgets
                             counted from a named register's clock pin
   ========================= ===============================================================

13.1 Liberty views
------------------

Each Liberty view is written by ``write_timing_model`` in a session that holds its corner alone,
with propagated clocks and the extracted parasitics, so every arc contains the clock's insertion
delay. The writer's arcs are then replaced by the block's own timing in the same session, because
the writer leaves out derates and early delays. The arcs follow the rules below.

.. table::

   ==================== ======================================================================
   Arc                  Rule
   ==================== ======================================================================
   setup, hold          scalar, with the block's 5% derates inside, since a parent cannot derate
                        a check
   clock to output      nominal tables over the load on the port, so the parent's derates apply;
                        a late arc for setup and an early arc (``sdf_cond : "early"``) for hold
   ``rst_n``,           setup against the 1,000 ps bound of the constraints, without clock
   ``apb_presetn``      latency; no hold arc
   output capacitance   0, because the tables contain the port's own wire and pins
   ==================== ======================================================================

The arcs are measured with the specification's driver (``BUFx4_ASAP7_75t_L``) at every input, and
the delay of that driver into the view's bare pin capacitance is taken out again, so that a parent
which drives the pin adds it back. With this driver and the loads of the functional constraints
(4 fF on the west outputs, 12 fF on the east ones, 8 fF on the others), the views give each port's
slack of the flat design within 0.2 ps. For another driver the views keep the
specification's driver's effect on the port's own wire, which moved port slacks by up to 10 ps at
SS. The shift mode has no Liberty view and is timed on the netlist with its SPEF and SDC.
