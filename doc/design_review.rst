.. ------------------------------------------------------------------------------
.. design_review.rst    review findings and their coverage
.. ------------------------------------------------------------------------------

=====================================
TLS Record Engine Design Review Table
=====================================

1. Findings
===========

The architecture was reviewed against the requirements before design work, and the plan was
corrected for every finding (DR-1 to DR-8). The rows SP-1 onwards were found while the
specification, the reference model and the context-pipeline model were written, and the rows SR-1
to SR-6 were checked with directed tests against the finished RTL. SR-1, SR-3, SR-4 and SR-5 failed
their tests before the fix. Each row names the testbench run or directed test, or the flow run,
that covers it. Severity is high where the
engine would send wrong bytes or miss a locked target, and medium where a target or a rule of use
is at risk.

.. table::

   ===== ======== ============================================ ============================================ ========================
   ID    Severity Failing case                                 Fix, or reason for none                      Covered by
   ===== ======== ============================================ ============================================ ========================
   DR-1  high     A west beat holding the last bytes of one    One packet per record piece, starting at     run edges, test
                  record and the first of the next completes   lane 0; pay_tready low after a record's last dr1_lengths
                  an east beat that must wait for the tag, so  beat until its tag and the next header have
                  the cipher latency is not fixed.             output slots.
   DR-2  high     The GHASH tail of a 16,384-byte record whose Each block goes to GHASH in the cycle after  run edges, test
                  type byte stands alone exceeds 15 cycles,    the beat completing it, H squared for the    dr2_tails
                  and differs from other tails.                last block, L·H at the record start; shorter
                                                               tails padded to 15 cycles.
   DR-3  high     Intake paced by payload blocks lets GHASH    Intake paced by GHASH job slots, with        run edges, test
                  fall behind over back-to-back short records. pay_tready low at each record boundary.      dr3_short_records
   DR-4  high     A session returning after a short segment of Prefetch at most one segment ahead and only  Murphi model; run
                  another restores a stale context.            after the write-back; forwarding from the    context
                                                               write-back register.
   DR-5  high     A tag split by a segment boundary has no     Tag finished in the segment with the last    run edges, test
                  bounded latency.                             plaintext byte, kept in bank 0 with the type dr5_split_tags
                                                               byte in bank 2.
   DR-6  medium   Reissued counter blocks and one-descriptor   Unused keystream kept with the unfinished    run workload
                  look-ahead break the block rate on short     block; the planner runs ahead over a FIFO of
                  segments.                                    8.
   DR-7  medium   A core reset leaves contexts inconsistent    256 session-valid flops cleared by rst_n;    run reset_core
                  and validity cannot be reset.                sessions invalid after reset, flagged and
                                                               counted.
   DR-8  medium   Choosing AES_CORES by cell count can miss    The count rule picks among the values that   first synthesis record;
                  the block rate.                              meet the targets. Two cores (59,101 cells)   run workload
                                                               miss the block rate and the fixed tag
                                                               latency (SP-7), so three (65,641) are used.
   SP-1  medium   One west beat can complete two east beats    Latency counted to the first; the second     run edges
                  (segment end, type byte closing a beat),     follows in the next cycle and the next west
                  which cannot both leave at the same latency. beat waits a cycle.
   SP-2  medium   The east beat with a tag's last byte can     Rule of use in specification section 7; the  run weststall (counted
                  also hold the next header and up to two      engine waits for its own keystream and       apart)
                  ciphertext bytes of the next record, so a    portion before the record's last beat, so
                  late first beat of that record delays the    only the flow generator can delay that beat.
                  tag.
   SP-3  high     L·H of a record that spans segments has no   The tag mask M = E(K, J0) XOR L·H is kept in run edges, test
                  place in the five context banks.             bank 1 in place of E(K, J0).                 dr5_split_tags
   SP-4  medium   The SRAM model drives unknown read data in   Every read is captured into a staging        every run
                  any cycle after one without a read.          register in exactly the cycle after it.
   SP-5  high     A key install while a bypassed context holds Commands drain the pipeline and write back   run commands
                  the old H would tag later records with the   the live context, so the next segment
                  old H.                                       reloads H.
   SP-6  medium   A core reset shorter than an APB clock       Minimum rst_n length of 40 ns; the core side run reset_core
                  period is missed by the APB side.            also ends a request left over from a reset
                                                               with ERROR.
   SP-7  high     With two AES cores, back-to-back one-beat    AES_CORES = 3, which supplies the two jobs   runs edges, commands,
                  records are taken one every 10 cycles        in 7.3 cycles.                               reset_both
                  through shared tag beats and need 11 cycles
                  of AES work each, so their tag beats slip
                  (tag latency 16 and 17 seen).
   SP-8  medium   After a short piece the engine may already   Latencies are not fixed after a length error run errors
                  hold the next piece's first beat, which must (specification section 7); the data stays
                  wait for the zero fill.                      correct.
   SP-9  low      In the context model, the rule that a write- Kept for the fixed bank timing; the model    Murphi model, fault 3
                  back wins the bank cycle protects no data,   records that a fault there is masked.
                  because forwarding covers the same case.
   SR-1  high     A west beat that ends a segment can complete The flow generator splits such a last beat   run edges, test SR-1;
                  two east beats, whose latencies then differ  at the east beat boundary (specification     second beats are cipher
                  (6 against 5 seen), and where the type byte  section 4.3), so each east beat with         samples in every run;
                  takes lane 7 the same happens inside a       plaintext has a west beat of its own. The    run workload
                  segment. The same-session segment after it   next same-session segment's first beat is
                  must still keep the block rate.              taken in the cycle after the split beat, so
                                                               the block interval stays 4.000. A beat
                                                               holding the type byte alone follows the beat
                                                               before it by one cycle, as stated in section
                                                               7 (replaces SP-1).
   SR-2  high     A record left open while a session on        None needed. L·H is never kept alone,        run context, test SR-2
                  another key starts or ends a record of       because bank 1 holds each session's mask
                  another length must still be tagged with its M = E(K, J0) XOR L·H (SP-3), which is saved
                  own L·H.                                     and restored with the rest of the context.
   SR-3  high     The engine laid an invalid session's segment The descriptor carries the segment's         run errors, test SR-3;
                  out from record offset 0, but the flow       packet_count in ten reserved bits, and       layout case
                  generator lays it out from its own offset,   exactly that many packets are dropped for an invalid_across_records;
                  so a segment that finishes a record brought  invalid session. Their beats are taken every controller unit test
                  one packet more and the next session took it other cycle, so the next packet keeps its
                  as its own plaintext.                        fixed latency.
   SR-4  high     The reset synchronizer cleared its flops     Three plain flops synchronize assertion too. run reset_core,
                  asynchronously, so the reset reached the     The second stage holds pay_tready,           reset_apb, reset_both;
                  other flops' D inputs at any time, and some  desc_ready, seg_tvalid, apb_pready and new   assertions in
                  control flops could take it one edge before  crossing handshakes off one edge before the  record_builder,
                  others. A ready output still high at the     third resets the state. Metastability stays  context_controller,
                  first edge completed a transfer into logic   in the first stage, which no RTL run can     apb_registers
                  already in reset.                            show.
   SR-5  high     A core reset between a key install's key     Key and H are written in one cycle, when     run reset_core, cut
                  write and its hash-subkey write left the new E(K, 0) returns. A cut install leaves the    installs probed
                  key with the old H. A session set up on the  old pair or the new one, and keys still      without a new install
                  handle was accepted and every tag was wrong. survive a core reset.
   SR-6  medium   A core reset in mid-packet left the flow     Rule of use: rst_n also resets the flow      run reset_core and
                  generator owing beats of accepted            generator's streams and the segmenter's      reset_both, model case
                  descriptors and the segmenter holding a      input, which drop what is open and restart   core_reset
                  segment without its end, with no recovery    with a new descriptor. The engine already
                  defined.                                     empties every queue in a core reset.
   ===== ======== ============================================ ============================================ ========================

2. Functional ECO 1
===================

Release 1.2 adds a key-installed flag for each key handle, set in the cycle of a key install's two
bank writes (the pair write) and cleared by the core reset, and refuses a session setup on a handle
whose flag is clear (specification, section 5.2). The rule itself, a setup refused on a handle
never installed and accepted after an install, is checked in run commands. A handle whose install a
core reset cut must be installed again before a setup, so the pair that SR-5 probes is no longer
visible at the ports. The findings on this change and on the ECO's flow are listed below. Each row
names the run of the patched testbench, or the check of the ECO's sign-off configuration, that
covers it. Severity is given as in section 1.

.. table::

   ===== ======== ============================================ ============================================ ========================
   ID    Severity Failing case                                 Fix, or reason for none                      Covered by
   ===== ======== ============================================ ============================================ ========================
   E1-1  medium   The flags that rst_n clears break the        Declared as an interface change of release   patched runs reset_core
                  promise of release 1.1 that installed keys   1.2. The documents and the patched runs      and reset_both
                  survive a core reset. Run reset_core sets    install every handle again after a core
                  session 160 up again after the reset on a    reset.
                  handle installed before it and gets ERROR.
   E1-2  medium   A thirteenth bench run fails the design      The new cases go into existing runs through  design check of the ECO
                  check, which allows twelve at most.          the testbench patch.                         configuration
   E1-3  medium   The frozen check fails on an except name     The clock tree is kept, the excepts name     frozen check
                  that matches no change, on new leaf buffers  exactly what changed and cells are resized
                  that are not excepted and on resized cells   in place. The fillers are removed before new
                  that legalization moves, and new cells find  cells are placed and restored after.
                  no site among the fillers.
   E1-4  medium   The record check finds no row for the new    The configuration is recorded once, and the  record check
                  configuration.                               record is committed before the clean and
                                                               release runs.
   E1-5  medium   ECO Liberty files in views/ with the same    The ECO has its own committed and build      rebuilt check in both
                  prefix break the rebuilt check of release    folders (views/eco1/, build/views_eco1/).    configurations
                  1.1 (8 files committed, 4 built), and in a
                  shared build folder one view build deletes
                  the other's.
   E1-6  high     A core reset in a cycle of a KEY_INSTALL,    The flag is set only by the pair write, and  run reset_core, install
                  also with the pair write at one of the       the core reset clears all 256 flags with     sweep with a setup after
                  reset's first three edges, could leave the   priority over the pair write. A setup after  each reset
                  handle's flag set, and a setup after the     the reset ends with ERROR until a new
                  reset would then be accepted on a key that   install.
                  software does not know.
   E1-7  medium   A core reset in a cycle of a SESSION_SETUP,  The session-valid and key-installed flops    run reset_core, setup
                  or between an install and a setup, could     are both cleared by rst_n through the core   sweep and a reset
                  leave the session valid or the handle        reset synchronizer, so the session is set up between install and
                  installed after the reset.                   again after a new install.                   setup
   E1-8  medium   A KEY_INSTALL of a handle that a valid       None needed. The install only sets the flag, run commands or context
                  session uses could clear the handle's flag   and the session goes on with the new key as
                  or the session's valid bit, so that the      in release 1.1 (SP-5).
                  session or a later setup on the handle would
                  fail.
   E1-9  medium   An APB reset during a KEY_INSTALL or a       The flags are in the core domain and are     runs reset_apb and
                  SESSION_SETUP cuts the command off from      reset by rst_n alone. A command that the     reset_both
                  software, and could clear a flag or stop the core has taken runs to its end, and software
                  command in the core.                         issues it again.
   E1-10 high     The flag of the command's handle, read       The flag is read into a flop every cycle,    run R19 (the fault);
                  through the 256-to-1 multiplexer straight    and the sequencer tests that flop in the     placement estimate
                  into the command sequencer, missed setup by  first cycle of the setup's drain. The        of the fix (+6 ps);
                  87 ps at SS after the route in run R19, and  padding is 2 sites (densest bin 88%).        no routed run yet
                  by 74 to 441 ps on the placement estimate
                  with 0 to 8 sites of padding.
   ===== ======== ============================================ ============================================ ========================
