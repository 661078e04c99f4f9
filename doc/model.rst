.. ------------------------------------------------------------------------------
.. model.rst    reference model and context pipeline model
.. ------------------------------------------------------------------------------

=====================================
Reference and Context Pipeline Models
=====================================

1. Reference Model
==================

1.1 Design
----------

The reference model is a bit-exact Python 3.11 model of the record engine, written with the
standard library only. It contains AES-128 encryption after FIPS 197, GHASH and GCM encryption with
a 96-bit IV after NIST SP 800-38D, the record format and nonce of RFC 8446, sections 5.2 and 5.3,
and the segment layout of the specification, section 4.3. Given the session state and a sequence
of descriptors with their payload beats, it produces the portions of each segment, the record
pieces with their plaintext byte counts, the east beats of each segment and the error counters of
section 6. Commands are modelled by their effect only (``KEY_INSTALL``, ``SESSION_SETUP``,
``SESSION_CLOSE``, ``CLEAR_COUNTERS`` and the fields of ``SESSION_READ``).

The record context is computed the way section 8.2 describes the hardware. The header block and
the tag mask M = E(K, J0) XOR L·H are formed where the record starts, every full ciphertext block
is multiplied by H, and the tag is (Y XOR last block)·H² XOR M. The unfinished block keeps its
keystream between segments, and the type byte and tag stay in the context until the segment that
carries them. With an unchanged key this equals GCM computed in one piece, which the ``records``
lines of the layout cases check.

The model files are listed below.

.. table::

   ================== ==================================================================
   File               Contents
   ================== ==================================================================
   ``aes128.py``      key expansion and cipher, with the round states for the checks
   ``gcm.py``         multiplication in GF(2^128), GHASH, counter blocks, GCM encryption
   ``tls_record.py``  record header, nonce and complete record
   ``engine.py``      descriptors, beats, segment layout, record context, error rules
   ``cases.py``       reader of the case files
   ``check.py``       runs every case file in ``tests/cases`` and prints the results
   ================== ==================================================================

A testbench uses ``engine.Engine`` as shown below. A west payload stream is a ``deque`` of
``Beat`` records, and every piece is taken up to its ``pay_tlast``.

.. table::

   =================================== =========================================================
   Call                                Action
   =================================== =========================================================
   ``key_install(handle, key)``        installs a key and derives H = E(K, 0^128)
   ``session_setup(s, handle, iv, q)`` makes session s valid at record offset 0, sequence q
   ``session_close(s)``                makes session s invalid
   ``core_reset()``                    every session invalid, counters cleared, keys kept (from
                                       release 1.2 no handle installed)
   ``preview(descriptor)``             portions the flow generator must send, without side effects
   ``packet_count(descriptor)``        the descriptor's ``packet_count``, from the same layout
   ``run(descriptor, west)``           takes the pieces from ``west``, returns portions and beats
   ``session_read(s)``                 valid bit, key handle, sequence, record offset and length
   ``counters``                        the five counters of section 5.1, saturating at 65,535
   ``make_packet(data, user, ...)``    the beats of one piece as the flow generator sends it, with
                                       the split last beat from the lane and the segment end
   =================================== =========================================================

Release 1.2 changes the model through the ECO's patch (``eco/eco1_model.patch``). It keeps an
installed flag for each handle, which ``key_install`` sets and ``core_reset`` clears, and
``session_setup`` on a handle that is not installed returns False and changes nothing. A case
file marks such a setup with ``refused`` (``eco/eco1_cases.patch``), and ``make
release12-model-test`` checks the patched model against the patched cases.

1.2 Known-Answer Vectors
------------------------

The known answers were typed in from the documents named below, and each case file cites its
source. Blocks are written byte 0 first, as in the rest of the project.

.. table::

   ======================== ========================================================= ==============================
   File                     Source                                                    Values checked
   ======================== ========================================================= ==============================
   ``aes_fips197.txt``      FIPS 197, Appendix C.1                                    round keys, state at the start
                                                                                      of every round, output
   ``aes_fips197.txt``      FIPS 197, Appendix B                                      round keys and states of
                                                                                      rounds 1 to 5
   ``gcm_mcgrew_viega.txt`` "The Galois/Counter Mode of Operation (GCM)", McGrew and  H, E(K, Y0), len(A)||len(C),
                            Viega, Appendix B, Test Cases 2, 3 and 4                  GHASH, C and T
   ``tls_rfc8448.txt``      RFC 8448, section 3, "{client} send application_data      complete record of 72 bytes
                            record" under the client application traffic keys
   ``layout_rfc8448.txt``   the same record                                           slices of the record in three
                                                                                      splits over segments
   ======================== ========================================================= ==============================

Rounds 6 to 10 and the output of FIPS 197, Appendix B are printed in a figure that could not be
read, so they are left out. Appendix C.1 checks the full cipher. The server's application data
record of RFC 8448, section 3 was not read in the RFC's own text and is left out too.

1.3 Layout Cases
----------------

The layout cases are written for this project. Each descriptor line is followed by the portions it
must have (first and last record offset and plaintext bytes of the piece) and by its segment. The
payload packets are built from the expected portions, with plaintext byte c of every record equal to
c mod 256, so the hand-written layout is also the stimulus. A ``records`` line checks that the
session's east bytes so far are a prefix of its records computed whole by GCM. The cases are listed
below.

.. table::

   ============================== ================================================================
   Case                           Content
   ============================== ================================================================
   ``whole_records``              one record per segment, then two records in one segment
   ``core_reset``                 a reset inside a piece, a dropped descriptor, a new setup on
                                  the key installed before the reset (from release 1.2 that
                                  setup is refused, and the handle is installed again before an
                                  accepted setup)
   ``split_record``               one record over segments of 60, 40 and 22 bytes
   ``record_length_change``       a later descriptor's record length applies to new records only
   ``tag_carried``                segments ending on the last plaintext byte and inside the tag
   ``block_edges``                L = 15, 16, 17 and 1, and a header split over two segments
   ``largest``                    L = 16,384 over a segment of 16,383 bytes and one of 23 bytes
   ``interleaved``                two sessions with different keys, each ending inside its tag
   ``split_20_33_19`` and others  the RFC 8448 record in splits of 20/33/19, 55/17 and 1/4/67
   ``format_errors``              reserved bits, lengths of 0 and 16,385, state left unchanged
   ``invalid_sessions``           sessions never set up and closed, pieces taken and dropped
   ``invalid_across_records``     invalid sessions whose records run across segments, laid out from
                                  the flow generator's own record offset
   ``short_piece``                13 of 20 bytes sent, zero plaintext for the rest
   ``long_piece``                 30, 21 and 24 of 20 bytes sent, extra bytes dropped
   ``wrong_user``                 three beats with another session in ``pay_tuser``
   ``sequence_wrap``              sequence number 2^64 - 1 followed by 0
   ============================== ================================================================

1.4 Running and Results
-----------------------

``make -C model test`` runs ``check.py`` over every file in ``tests/cases``. It prints one line a
case and closes with ``N passed, M failed``. A case fails on any mismatch, and a file fails on any
line it cannot parse, so an unknown field or a missing file is never skipped. The run takes about
one second.

All 23 cases pass, and the 24 of release 1.2's patched copy. To see the check fail, the tag of Test Case 3 was changed in its last digit
from ``...fab4`` to ``...fab5``, and the run reported ``FAIL gcm_mcgrew_viega.txt:test_case_3`` and
``21 passed, 1 failed`` with exit status 2 from make. The file was then restored and passes again.
An unknown line in a copy of a case file and a missing file each gave ``ERROR`` and a failing run.

1.5 Decisions
-------------

The specification leaves the points below open. The model decides them as follows, and the RTL must
do the same or the model must be changed.

* A format error is checked before the session's valid bit, so a bad descriptor for an invalid
  session counts in ``ERR_DESC`` only.
* A descriptor line without ``packets`` gets the count of the flow generator's layout. The flow
  generator keeps its own record offset of a session while the session is invalid, and the
  engine drops exactly ``packet_count`` packets.
* The packet of a drop portion is taken up to ``pay_tlast`` without a length check, so it never
  counts in ``ERR_LENGTH``. Its beats still count in ``ERR_USER`` when ``pay_tuser`` differs.
* ``ERR_LENGTH`` counts once per piece.
* ``SEQ_WRAPS`` counts when the record with sequence number 2^64 - 1 completes.
* A core reset leaves the stored session fields in place, so ``SESSION_READ`` shows them with the
  valid bit clear. The packets and descriptors that the flow generator still owed are dropped
  with the reset and never reach the model.
* When a key install falls inside a record, each keystream block uses the key of the segment that
  processes its first byte, each full block is hashed with the H of the segment that completes it,
  M comes from the segment where the record starts, and the last block uses the H of the segment
  with the last plaintext byte. No case checks this.

1.6 Limitations
---------------

The model has no notion of time, so it checks neither the latencies of section 7 nor
``pay_tready``. Only 96-bit IVs are modelled. Counter saturation at 65,535, ``CLEAR_COUNTERS`` after
saturation, a key install inside a record and packets with enables above a gap are implemented but
not covered by a case. The RFC 8448 record is the only vector that exercises the record format end
to end, and it uses sequence number 0.

2. Context Pipeline Model
=========================

2.1 Design
----------

``model/context_pipeline.m`` is a Murphi model of the context save, restore, prefetch and bypass
rules of specification section 8.5, checked with Rumur. One rule firing is one ``clk`` cycle. Every
decision of a cycle is taken from the state at its start, and the registers change at its end. The
context of a session (Y or the tag, M and U) is abstracted to a version number, which a segment
increments when its last GHASH job finishes. The newest version of a session is the number of its
segments that have finished.

The model elements and the design elements they stand for are listed below.

.. table::

   ======================== ================================================================
   Model element            Design element
   ======================== ================================================================
   ``segment``, ``planned`` descriptors whose first portion entry the builder can see
   ``live_context``         the builder's live context and the GHASH accumulator
   ``head``, ``head_count`` the GHASH unit's oldest segment with unfinished jobs, its tail
   ``staged``               the staging (prefetch) register
   ``read_state``           a prefetch read waiting for the bank or in flight
   ``wb``                   the one-entry write-back register
   ``bank``                 banks 0, 1 and 2, which are accessed together
   ``newest``               the version each session must have (checker state)
   ======================== ================================================================

2.2 Timing
----------

The specification gives the rules but not every cycle, so the model fixes the timing shown below.

.. table::

   ===================== ========================================================================
   Event                 Timing in the model
   ===================== ========================================================================
   next segment          the builder moves on in the cycle after a segment's last beat
   bypass                the next segment has the session of the current one and keeps the live
                         context
   GHASH tail            counts after the segment's last beat and after the jobs of the segments
                         before it
   write-back            the live context enters the write-back register in the first cycle in
                         which the current segment needs a restore, every earlier GHASH job is done
                         and the register is empty
   bank write            the register asks for the bank 1 to 3 cycles after it is loaded, then
                         wins the bank cycle over a prefetch read
   LOAD                  accepted at the earliest in the write-back cycle, once staging holds the
                         segment's context. The segment is live two cycles later (D = 1).
   prefetch              the next segment, once the current segment is live and the next entry is
                         visible. The first segment is prefetched as soon as it is visible.
   forwarding            decided when the prefetch is requested. Staging is filled at the end of
                         that cycle.
   prefetch read         issued in cycle t, in staging at the end of cycle t + 1. A read that lost
                         the bank cycle is issued in the next cycle.
   ===================== ========================================================================

The slack of 0 to 2 cycles before a write-back asks for the bank stands for any write latency that
the RTL may add. Without it no prefetch ever finds the write-back register pending, because a LOAD
takes two cycles before the next segment is live, and forwarding would never be exercised.

2.3 Sequences
-------------

The checker explores all sequences and timings within the ranges below.

.. table::

   ============================ ====================================================================
   Parameter                    Range
   ============================ ====================================================================
   sequence length              1 to 4 segments
   sessions                     any two of A, B and C in 4 segments, all three in up to 3 segments
   beats per segment            1 or 2
   GHASH tail after last beat   0 (no GHASH work) to 4 cycles (one block)
   planner                      an entry appears in any cycle, at most 3 cycles after the builder
                                waits for it
   write-back slack             0 to 2 cycles
   ============================ ====================================================================

Sessions are a scalarset, so Rumur's symmetry reduction merges sequences that differ only in
session names. A third session is needed because with two sessions a prefetch never meets a
write-back of another session. Every prefetch after the first is made while the segment before its
target is live, so it is for a session other than the live one. A pending write-back holds the
session that was live before, which with two sessions is the prefetch's own session, and the
prefetch is forwarded. The write-back priority can only act with three sessions.

2.4 Properties
--------------

The properties are listed below. Idle fields are undefined, and reading one is an error too.

.. table::

   ======================================================== ==========
   Property                                                 Kind
   ======================================================== ==========
   a restore loads the context of its own session           assertion
   a restore loads the newest version of its session        assertion
   a bypass uses the live context of its own session        assertion
   GHASH jobs finish on the newest version of their session assertion
   write-backs reach the bank in segment order              assertion
   the bank never holds a version newer than its session    invariant
   at most one segment is looked ahead                      invariant
   every segment finishes                                   liveness
   no state without progress                                stuttering deadlock check
   bypass, bank read, forwarding, write-back priority,      covers
   A, B, A with B free of GHASH work
   ======================================================== ==========

A finished sequence starts again from reset, so a finished state is not taken as a deadlock.

2.5 Running and Results
-----------------------

``make -C model model`` translates the model with Rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. It fails on any error, on a cover that is never
hit and on a time-out. Rumur is a prerequisite and is installed separately (``apt-get install
rumur``, Debian package ``rumur``). The generated verifier and its log go to ``build/model``, or to
the folder given in ``SCRATCH``.

The model passes. Rumur 2025.02.02 explored 3,750,242 states and fired 7,703,952 rules in 57 s
with two threads (59 s for the whole target). Every cover was hit, forwarding 215,600 times and the
write-back priority 2,800 times. The target was also seen to fail on the copy with fault 1
(``make -C model model MODEL=<copy>``), on a missing ``rumur`` and on a limit of 5 s.

``make -C model faults`` checks copies of the model with one deliberate fault each. The results are
listed below.

.. table::

   ===== ============================================================ ==========================================
   Fault Change                                                       Result
   ===== ============================================================ ==========================================
   1     prefetch before the current segment is live (look-ahead of   a restore loads the newest version of its
         two)                                                         session fails after 13 cycles
   2     no forwarding from the write-back register                   a restore loads the newest version fails
   3     prefetch read wins the bank cycle over the write-back        no assertion fails, only the write-back
                                                                      priority cover is missed
   4     faults 2 and 3 together                                      a restore loads the newest version fails
   5     write-back before the old segment's GHASH jobs are done      write-backs reach the bank in segment
                                                                      order fails
   ===== ============================================================ ==========================================

Fault 3 is masked by forwarding. A read that takes the bank cycle is always for another session,
and a later prefetch of the session being written is forwarded. The write-back priority therefore
protects no data in this model, though it may still matter for fixed latencies, which the model does
not check.

2.6 Case for the System Testbench
---------------------------------

The counterexample of fault 1 is the shortest sequence that exposes a restore of stale data. A and
B each send one beat with no GHASH tail, and the planner shows all three segments before the first
beat. Its cycles are listed below.

.. table::

   ===== ===================================================================================
   Cycle Events
   ===== ===================================================================================
   1     planner shows A1
   2     planner shows B, prefetch read of A1 (bank A = 0)
   3     planner shows A2, A1's context in staging
   4     LOAD of A1 accepted, faulty prefetch read of B while A1 is not live
   5     A1 live with version 0, B's context in staging
   6     A1's beat
   7     A1's GHASH jobs done (A now 1), builder moves to B
   8     A1's context enters the write-back register, LOAD of B accepted, faulty prefetch
         read of A2 from the bank, which still holds 0
   9     B live, A2's context (0) in staging, the write-back reaches the bank (A = 1)
   10    B's beat
   11    B's GHASH jobs done, builder moves to A2
   12    B's context enters the write-back register, LOAD of A2 accepted from staging
   13    A2 restores version 0 while the newest is 1, the assertion fails
   ===== ===================================================================================

Fault 2 fails on the same sequence. There A1's write-back waits two cycles, and A2's prefetch
reads the bank in cycle 10 while the write is still pending.

The system testbench must therefore run sessions A and B as B, A, B, A. B's first segment ends
inside its tag, so that its second segment carries only tag bytes from the context and needs no
GHASH job. A's first segment ends inside a record with a short GHASH tail, and all four descriptors
are accepted before the first payload beat. A variant gives B's second segment one ciphertext
block. In each variant the gap before B's segment is varied so that A's second prefetch falls 0 to
3 cycles after A's write-back, and A's second segment must match the reference model byte for byte.

2.7 Limitations
---------------

The model leaves out APB commands, which write back the live context and empty the staging
register, as well as key handles and bank 6, banks 3 to 5 and the planner's own state write-back,
the keystream buffer and the AES cores. GHASH jobs during the beats are not modelled, only the tail
after the last beat. The model has no back-pressure inside a segment, no data values and no reset.
Segments longer than 2 beats, tails longer than 4 cycles, sequences longer than 4 segments and
four-segment sequences over three sessions are not explored. The model's timing (section 2.2) is a
choice, and the RTL may differ from it. The 0 to 2 cycles of write-back slack cover some of that
difference, but the RTL's timing still has to be checked against the table.
