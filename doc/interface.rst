.. ------------------------------------------------------------------------------
.. interface.rst    behaviour at the ports and registers
.. ------------------------------------------------------------------------------

======================================
TLS Record Engine Interface Behaviour
======================================

1. Scope
========

This document gives what an observer of the ports and registers of ``tls_record_engine`` sees,
fully enough to verify the engine from its ports. Formats, registers and error rules are those of
the specification, which this document does not repeat. Wherever two requests can meet on one
session, key handle, bank or port, the outcome is stated, or it is stated that the order is free.

2. Handshakes
=============

2.1 West payload
----------------

A beat is transferred in a cycle in which ``pay_tvalid`` and ``pay_tready`` are both high. The
flow generator may raise ``pay_tvalid`` at any time and must then hold the beat until it is
transferred (AXI4-Stream). ``pay_tready`` never depends on ``pay_tvalid`` in the same cycle. It is
low in reset, while no portion with plaintext is waiting, and in the cycles that the engine needs
for keystream, GHASH and output slots. The engine never takes a beat of the next piece before the
last beat of the current one. A piece whose last beat is split (specification, section 4.3) has
that beat's first part taken without ``pay_tlast``. A first part that carries ``pay_tlast`` makes
the piece short.

2.2 West descriptors
--------------------

A descriptor is transferred when ``desc_valid`` and ``desc_ready`` are both high. At least 8
descriptors are accepted ahead of their packets, and the exact number is free. ``desc_ready`` is
low in reset, when the engine holds no more descriptors, and from the cycle after a command
reaches the core until that command has finished. A descriptor may be sent before, together with
or after the packets of earlier descriptors: descriptors and payload are matched by order alone. A
packet sent before its descriptor waits with ``pay_tready`` low, except the beat that the engine
may take in the cycle after a short piece's ``pay_tlast`` (specification, section 7).

2.3 East segments
-----------------

A beat is transferred when ``seg_tvalid`` and ``seg_tready`` are both high. Once ``seg_tvalid`` is
high it stays high with the beat unchanged until the beat is transferred, except in a core reset.
``seg_tready`` may be low for any number of cycles. The output FIFO then fills, and the engine
lowers ``pay_tready`` before the FIFO could overflow, so no byte is lost. Back-pressure delays
beats and lengthens latencies but changes no byte, no order and no error count.

2.4 APB
-------

The APB port is an APB3 slave. An access takes two cycles (setup and access phase) with
``apb_pready`` high in the access phase, except in an APB reset and in the first cycles after it
(wait states, specification section 5.1). ``apb_pslverr`` is only meaningful with ``apb_pready``.

3. Requests on One Session or Resource
======================================

The table below gives the outcome wherever requests meet.

.. table::

   ======================================== ==========================================================
   Requests                                 Outcome
   ======================================== ==========================================================
   Segments of sessions A, B, A             A's second segment continues exactly where A's first
                                            ended (record offset, hash, unfinished block, carried type
                                            byte and tag), however short B's segment is, including a
                                            B segment with no plaintext, a dropped B segment and a B
                                            segment of one block.
   Segments A, A back to back               The second continues the first with no bubble in the
                                            block interval (bypass).
   Two descriptors of one session queued    Laid out in order; each sees the state the one before
                                            left (record offset, sequence number).
   ``SESSION_SETUP`` of s and descriptors   Descriptors accepted before the ``CMD`` write reaches the
   of s                                     core use the old state and are finished first; those
                                            accepted after the command has finished use the new
                                            state. Descriptors offered while the command waits or
                                            runs are held (``desc_ready`` low). Which side of the
                                            command a descriptor offered in the same few cycles as
                                            the ``CMD`` write falls on is free; it is always one side
                                            entirely.
   ``KEY_INSTALL`` of h and segments of     As for ``SESSION_SETUP``: segments planned before the
   sessions using h                         command use the old key and H, those after it the new
                                            ones. A record that spans the command is finished with
                                            the old key in its segments before the command and with
                                            the new key after it, so its tag is valid for neither;
                                            software installs a key for a session only at a record
                                            boundary.
   ``SESSION_READ`` of s during traffic     Returns the state after every descriptor accepted before
   on s                                     the command.
   ``SESSION_CLOSE`` of s and descriptors   Descriptors after the command are dropped and counted in
   of s                                     ``ERR_SESSION``. Exactly ``packet_count`` packets of
                                            each are consumed, wherever the flow generator's record
                                            offset of s stands.
   A command while another is busy          The second ``CMD`` write is answered with
                                            ``apb_pslverr`` and ignored.
   ``DATA``/``SEQ`` writes while a command  Answered with ``apb_pslverr`` and ignored, so the data
   is busy                                  the core reads cannot change.
   Error counter increment and              The order is free: the increment is either cleared or
   ``CLEAR_COUNTERS`` in one cycle          counted after the clear.
   Bank accesses of the planner and the     Never visible at the ports: banks 3 to 6 are written only
   builder                                  while the pipeline is empty, and banks 0 to 2 are
                                            accessed by the builder's context port alone.
   ======================================== ==========================================================

4. Back-Pressure
================

East back-pressure only delays beats. A west stall (``pay_tvalid`` low) only delays the beats that
it completes and the tags after them, except in the case of the specification's section 7 note:
when the east beat carrying a tag's last byte also holds the first ciphertext of the next record,
that beat, and so the tag latency, waits for the next record's first west beat. A descriptor
stall only delays the segments behind it.

5. Resets
=========

Both resets act at the edges of their own clock, counted from the first edge that samples them
low (specification section 2.2). ``rst_n`` is also the reset of the flow generator's streams and
the segmenter's input. The outcome of each reset, alone or together with the other, is given
below.

.. table::

   =========================== ================================================================
   Event                       Outcome at the ports
   =========================== ================================================================
   ``rst_n`` low               Transfers at the first three ``clk`` edges complete as usual and
                               are then lost. ``pay_tready``, ``desc_ready`` and ``seg_tvalid``
                               are low after the third edge and stay low until the fourth edge
                               that samples ``rst_n`` high has passed. A segment that was leaving
                               ends without ``seg_tlast``. ``STATUS.CORE_READY`` falls,
                               ``IRQ_STATUS.CORE_RESET`` sets, a busy command ends with
                               ``CMD_STATUS.ERROR``. After the reset every session is invalid,
                               no key handle is installed (the key banks keep their words), and
                               the counters read 0.
   ``rst_n`` low, flow         The flow generator holds ``pay_tvalid`` and ``desc_valid`` low and
   generator and segmenter     drops every descriptor and beat the engine has not taken: the rest
                               of a packet in transfer, the packets of accepted descriptors and
                               the descriptors not yet sent. It starts again with a new
                               descriptor. The segmenter drops a segment without ``seg_tlast``,
                               and the next beat with ``seg_tuser[0]`` opens a new segment.
   ``KEY_INSTALL`` cut by      The command ends with ``ERROR``. The handle holds its old key and
   ``rst_n``                   H or the new pair, never a mix, and is not installed after the
                               reset (section 6).
   ``apb_presetn`` low         Accesses completing at the first three ``apb_pclk`` edges finish
                               as usual, and ``apb_pready`` is low after the third edge. APB
                               registers return to their reset values. Traffic on the west and
                               east ports goes on unchanged. A command that had reached the core
                               still runs there, and ``CMD_STATUS.BUSY`` reads 1 until it has
                               finished.
   command cut off by          Every command whose ``CMD`` write completed before the APB reset
   ``apb_presetn``             ended, including one written at the first three edges, reports
                               no end. ``CMD_STATUS`` reads ``BUSY`` until the command has left
                               the crossing and 0 after that, ``IRQ_STATUS.CMD_DONE`` stays
                               clear and no ``SESSION_READ`` result is loaded into ``DATA0`` to
                               ``DATA3``, whether the command finished, failed or was aborted by
                               a core reset.
   both together               As ``rst_n`` for the core and ``apb_presetn`` for the APB side.
                               A command running at that time reports no end, as above, and
                               not ``ERROR``.
   first cycle after a reset   A descriptor or payload beat offered then waits (``desc_ready``
                               and ``pay_tready`` low until the fourth ``clk`` edge after
                               ``rst_n`` rises). An APB access started then is held with wait
                               states and completes normally.
   first reset after power-up  The outputs are undefined up to the third edge of each domain's
                               first reset. From then on the ports behave as after any other
                               reset, whatever state the flip-flops and SRAMs started in.
   =========================== ================================================================

6. Key Installs, Setups and Resets
==================================

A key handle is installed from the cycle in which ``KEY_INSTALL`` writes its key and H until the
next core reset. A ``SESSION_SETUP`` on a handle that is not installed ends in the first cycle of
its drain with ``CMD_STATUS.ERROR`` and no action. It does not wait for accepted descriptors to finish, and the
session's valid bit, state, IV and the error counters stay as they were. An APB reset alone
changes no handle. This holds from release 1.2. In release 1.1 installed keys survive a core
reset and a setup is accepted on any handle.

The outcome of each order of install, setup and reset is given below for a key handle h and a
session s. The pair write is the cycle in which the key and H of h are written together, when
E(K, 0^128) returns. A core reset clears the core state from its fourth ``clk`` edge
(specification, section 2.2), and a pair write at one of the first three edges still takes
place.

.. table::

   ================================ ================================================================
   Order                            Outcome
   ================================ ================================================================
   ``KEY_INSTALL`` of h, then       Both commands end with ``DONE``. Session s is valid with h, and
   ``SESSION_SETUP`` of s on h      its records use the key and H of the install.
   ``SESSION_SETUP`` of s on h      The setup ends at once with ``ERROR``. Session s keeps its valid
   without an install of h since    bit, key handle, IV, sequence number and record offset, so a
   the last core reset              valid s goes on with its old handle and an invalid s stays
                                    invalid. Descriptors on either side of the command see the
                                    same state. This is also the case after power-up, since the
                                    first reset clears every flag.
   ``KEY_INSTALL`` of h, core       The setup ends with ``ERROR`` as in the row above, although
   reset, then ``SESSION_SETUP``    banks 5 and 6 still hold the key and H of h. After a new
   of s on h                        ``KEY_INSTALL`` of h the setup ends with ``DONE``.
   Core reset during a              The install ends with ``ERROR``. Banks 5 and 6 keep the old
   ``KEY_INSTALL`` of h, before     key and H of h, and h is not installed after the reset. This
   its pair write                   includes a ``CMD`` write accepted while ``rst_n`` is low and a
                                    reset in the drain before the install.
   Core reset during a              The install ends with ``ERROR``, or with ``DONE`` where its end
   ``KEY_INSTALL`` of h, in or      had crossed to the APB side before the reset. Banks 5 and 6
   after its pair write             hold the new key and H of h, but h is not installed after the
                                    reset, because the reset clears the flag that the pair write
                                    set.
   Core reset during a              The setup ends with ``ERROR``, or with ``DONE`` where its end
   ``SESSION_SETUP`` of s on h      had crossed to the APB side before the reset. Its action may be
                                    partly done, but s is invalid after the reset like every
                                    session, and h is not installed. Session s is set up again
                                    after a new ``KEY_INSTALL`` of h.
   APB reset during a               No end is reported (section 5). An install that the core has
   ``KEY_INSTALL`` of h             taken runs to its end there and h becomes installed, but
                                    software cannot tell with which key, so it installs h again.
                                    An install that the core never takes leaves h as it was.
   APB reset during a               No end is reported. A setup that the core has taken runs there
   ``SESSION_SETUP`` of s on h      as in the rows above, and is refused if h is not installed. The
                                    APB reset changes no flag. Software issues the setup again.
   Both resets during a             No end is reported, and the core side is that of a core reset:
   ``KEY_INSTALL`` or               h is not installed and s is invalid after the reset.
   ``SESSION_SETUP``
   ``KEY_INSTALL`` of h while a     The handle stays installed and s stays valid. Segments of s
   valid session s uses h           planned after the command use the new key and H (section 3),
                                    and a later ``SESSION_SETUP`` on h ends with ``DONE``.
   ================================ ================================================================
