Leveler interface
=================

This is what the board, the host and the testbench see of the leveler: its
ports, the ring frame, the registers and the log entry, and the outcome
wherever two requests meet on one address or resource. The function behind it
is in the specification (doc/spec.rst).

Two configurations are built from the same sources: ``leveler`` with a log of
1,024 entries and ``leveler_log2k`` with 2,048. They have the same ports, pads
and registers, and differ only in the values and outcomes listed under
`Configurations`_.

Ports
-----

All signal ports pass through pads. Times are at the pads.

==================  ======  ============  =========================================================
port                dir     clock         function
==================  ======  ============  =========================================================
``clk``             in                    core clock, 100 MHz, forwarded with the commands
``rst_n``           in      async         core reset, low active, at least 400 ns
``cmd_valid``       in      ``clk``       command strobe, one cycle per command
``cmd_pos[5:0]``    in      ``clk``       device position of the command
``dq0..3[7:0]``     in      ``dqs0..3``   read data of groups 0 to 3, edge-aligned, both edges
``dqs0..3``         in                    read strobes, 50 MHz DDR during bursts, pulled high
                                          between them
``sts_done``        out     ``clk``       functional: ready after the SRAM clear; BIST: finished
``sts_fail``        out     ``clk``       functional: the log holds an entry or has dropped one;
                                          BIST: a fault was found
``sts_alert``       out     ``clk``       functional: ``ALERT`` (``DROP``, ``SWEEP``, ``TRACK_END`` or
                                          ``OVERFLOW`` is set); BIST: low
``ring_clk``        in                    ring clock, 10 MHz, runs at least while ``ring_en`` is
                                          high and for 16 periods after it falls
``ring_rst_n``      in      async         ring reset, low active, at least 400 ns
``ring_en``         in      ``ring_clk``  shift enable of the ring
``ring_in``         in      ``ring_clk``  ring data in, from the previous chip or the host
``ring_out``        out     ``ring_clk``  ring data out, to the next chip or the host
``test_mode``       in      static        test clocking: every domain on ``clk``, reset
                                          synchronizer bypassed
``scan_en``         in      ``clk``       scan shift enable, holds every clock gate open
``bist_mode``       in      static        SRAM BIST after reset; changed only while ``rst_n`` is low
``scan_in[1:0]``    in      ``clk``       scan chain inputs
``scan_out[1:0]``   out     ``clk``       scan chain outputs; outside scan shift they show each
                                          chain's last flop, a known level
==================  ======  ============  =========================================================

Status outputs are registered and each holds every value for at least two
``clk`` cycles, so they are timed with a two-cycle multicycle path into 8 ns of
output delay and 10 pF.

``cmd_valid`` and ``cmd_pos`` have 4.5 ns maximum and 1.0 ns minimum input
delay against ``clk``. ``ring_en`` and ``ring_in`` are valid 40 ns after the
rising edge of ``ring_clk``, and ``ring_out`` changes at most 40 ns after it.

Commands
--------

A command in cycle ``C`` is accepted when the core is ready, ``bist_mode`` is
low, and no command was accepted in cycles ``C-11`` to ``C-1``. Group enables
are taken at acceptance: a burst keeps the groups that were enabled when its
command was accepted.

================================================  ==========================================
case                                              outcome
================================================  ==========================================
command sampled at or before the 65th rising      ignored, no count, no PRBS step
edge of ``clk`` after the first edge that
samples ``rst_n`` high (reset release and SRAM
clear)
command sampled at the 66th edge, the first in    accepted; it is the first to get a tag
which ``READY`` is set (``sts_done`` follows
one or two cycles later)
two commands 11 or fewer cycles apart             the second is dropped: ``CMD_DROPPED``
                                                  counts it, ``DROP`` is set, every group's
                                                  PRBS steps by one burst
command with no group enabled                     accepted and tagged, PRBS steps, no burst
                                                  is expected and no log entry is written
command while ``bist_mode`` is high               ignored
================================================  ==========================================

Ring
----

Frame
~~~~~

The ring shifts on the rising edge of ``ring_clk`` while ``ring_en`` is high.
Each chip holds a 48-bit shift register: ``ring_in`` enters bit 0 and bit 47
drives ``ring_out``. A host with ``N`` chips in the chain shifts ``48 * N`` bits
with the frame of the last chip first, then lowers ``ring_en``.

=========  =========================================
bits       request frame
=========  =========================================
``47``     write (1) or read (0)
``46:32``  register address
``31:0``   write data (ignored for a read)
=========  =========================================

When ``ring_en`` falls, each chip hands its frame to ``clk``, applies it, and
loads its answer into the shift register, where it leaves with the next frame.
The host must keep ``ring_en`` low, with ``ring_clk`` running, for at least 16
periods after it falls. A frame that ends while the chip's previous handshake
is still in progress is ignored, and an answer that arrives while ``ring_en``
is high is not loaded.

=========  =================================================================
bits       answer
=========  =================================================================
``47``     applied (1), or refused (0) because the core was in reset, in its
           SRAM clear or in BIST mode for an SRAM window, or its ready had not
           yet reached the ring
``46:32``  the request's address
``31:0``   read data; for a write, the value as stored (after clamping); 0
           when refused
=========  =================================================================

A read of register 0 (``ID``) changes nothing, so a host uses it as the frame
for chips that it does not address.

Registers
~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Fields not listed read 0.

==========  ================  ====  ==========================================================
address     name              type  fields (reset value)
==========  ================  ====  ==========================================================
``0x0000``  ``ID``            RO    ``31:0`` 0x4C45_00nn, where the low byte names the
                                    configuration
``0x0001``  ``CTRL``          RW    ``3:0`` ``GROUP_EN`` (0), ``4`` ``TRAIN_EN`` (1),
                                    ``5`` ``TRACK_EN`` (1); write-one pulses that read 0:
                                    ``8`` ``LOG_CLEAR``, ``9`` ``ALERT_CLEAR``,
                                    ``15:12`` ``FORCE_HOLD`` per group
``0x0002``  ``TIMING``        RW    ``5:0`` ``RL`` (12, stored within 12 to 47),
                                    ``9:8`` ``ADJ0``, ``11:10`` ``ADJ1``, ``13:12`` ``ADJ2``,
                                    ``15:14`` ``ADJ3`` (0), ``17:16`` ``HOLD_RELEASE`` (0)
``0x0003``  ``TRACK``         RW    ``3:0`` ``TAP_OFFSET`` (4), ``14:8`` ``VOTE_THRESHOLD``
                                    (16, stored within 1 to 120), ``22:16`` ``MIN_WINDOW``
                                    (8, stored within 1 to 127)
``0x0004``  ``ARRIVAL``       RW    ``4g+3:4g`` ``A(g)`` for group ``g`` (0, which means learn
                                    from the next framed burst)
``0x0005``  ``LAST_ARRIVAL``  RO    ``4g+3:4g`` low four bits of the cycle of group ``g``'s last
                                    toggle charged to a burst, counted from its ``Tpre`` (0)
``0x0008``  ``SEED0``         RW    ``30:0`` PRBS seed of group 0 (1); 0x0009 to 0x000B for
                                    groups 1 to 3
``0x0010``  ``STATUS``        RO    ``0`` ``READY``, ``1`` ``BIST_DONE``, ``2`` ``BIST_FAIL``,
                                    ``3`` ``LOG_FULL``; sticky, cleared by ``ALERT_CLEAR``:
                                    ``8`` ``DROP``, ``9`` ``SWEEP``, ``10`` ``TRACK_END``,
                                    ``11`` ``OVERFLOW``, ``15:12`` ``NO_STROBE`` per group,
                                    ``19:16`` ``FRAMING`` per group; ``20`` ``ALERT`` (OR of
                                    bits 8 to 11)
``0x0011``  ``LOG_COUNT``     RO    entries in the log, 0 to the log's depth, in a field
                                    as wide as the configuration needs (0)
``0x0012``  ``LOG_DROPPED``   RO    ``15:0`` failing bursts not logged because the log was
                                    full, saturating; cleared by ``LOG_CLEAR``
``0x0013``  ``TAG_LOW``       RO    ``31:0`` commands accepted since reset, bits 31:0
``0x0014``  ``TAG_HIGH``      RO    ``11:0`` the same, bits 43:32
``0x0015``  ``CMD_DROPPED``   RO    ``15:0`` dropped commands, saturating
``0x0016``  ``BIST_RESULT``   RO    ``9:0`` fault found per SRAM (state SRAMs 0 to 7, log SRAMs
                                    8 and 9), ``16`` finished
``0x1000``  ``LOG``           RO    window onto the log: address ``0x1000 + 4 * index + w``
                                    reads 32-bit word ``w`` of entry ``index`` (0 to the
                                    log's depth less one)
``0x4000``  ``STATE``         RW    window onto the state SRAMs: address
                                    ``0x4000 + 512 * g + 64 * lane + pos`` holds lane ``lane``
                                    (0 to 7) of group ``g`` for position ``pos`` in bits 15:0
==========  ================  ====  ==========================================================

Writes are clamped where stated, and the answer of a write gives the stored
value. A write to a read-only register changes nothing and answers with its
value, and a write to the ``LOG`` window is answered as a read. ``sts_alert``
follows ``ALERT``. A seed write sets the PRBS state used for the burst of the
next command accepted after the write, or of a command accepted earlier whose
toggle or window end the chip has not yet seen (specification, Expected
data). Dropped commands in between do not step it.

Log entry
~~~~~~~~~

Each entry is 128 bits: word 0 and 1 from log SRAM 0 and words 2 and 3 from log
SRAM 1, at the same address.

==========  ============================================================================
bits        field
==========  ============================================================================
``43:0``    tag of the burst's command
``49:44``   position
``52:50``   first failing beat (the lowest beat in which any lane of an enabled,
            framed group failed; 0 if none failed)
``56:53``   no-strobe flag per group
``60:57``   framing flag per group
``63:61``   0
``95:64``   fail mask: bit ``64 + 8g + i`` is lane ``i`` of group ``g``
``127:96``  center samples of the first failing beat: bits ``96 + 8g + 7`` to
            ``96 + 8g`` for group ``g``, 0 for a group that was not enabled or
            did not frame
==========  ============================================================================

A group with no strobe or a framing error has its fail mask bits at 0 and its
flag set. Entries are written in tag order.

Status outputs
~~~~~~~~~~~~~~

=============  ====================================  ===========================
output         functional mode                       BIST mode
=============  ====================================  ===========================
``sts_done``   ``READY``                             ``BIST_DONE``
``sts_fail``   ``LOG_COUNT`` or ``LOG_DROPPED`` is   ``BIST_FAIL``
               not 0
``sts_alert``  ``ALERT``                             0
=============  ====================================  ===========================

Each output follows its source with a delay of one or two cycles and changes at
most once every two cycles. All three are low in reset.

Shared resources
----------------

=====================================================  ==========================================================
requests that meet                                     outcome
=====================================================  ==========================================================
ring write to a state word and the burst pipeline on   The ring write is a masked write of the lane's 16 bits. It
that word                                              waits while any burst of the group lies between its state
                                                       read and its write-back, and for any cycle in which the
                                                       pipeline uses the SRAM. It is therefore stored either
                                                       before a burst's state read, in which case the burst's
                                                       update of that lane is dropped if the tap code now differs
                                                       from the captured tap, or after its write-back. The
                                                       written value is never lost, and the other three lanes of
                                                       the word are never touched.
ring read of a state word during traffic               Returns the word as stored in some cycle in which the
                                                       pipeline did not use the SRAM, before or after an
                                                       in-flight update (the order is free), and never a mix.
``LOG_CLEAR`` and a log write in the same cycle        The clear acts first: the write goes to entry 0 and
                                                       ``LOG_COUNT`` becomes 1.
ring read of the log while bursts are logged           The log write has priority and the read waits for a free
                                                       cycle, so each word read is a whole word of one entry. The
                                                       four words of an entry are four frames, and an entry
                                                       rewritten after a clear between them can give a mix. The
                                                       outcome at each edge of the read is listed under
                                                       `Configurations`_.
log full                                               ``LOG_COUNT`` stays at the log's depth, ``LOG_FULL`` is
                                                       set, further failing bursts count in ``LOG_DROPPED`` and
                                                       set ``OVERFLOW``, and no entry is overwritten until
                                                       ``LOG_CLEAR``.
ring frame during core reset or SRAM clear             refused, answer bit 47 is 0
ring write of ``GROUP_EN`` with bursts in flight       Those bursts keep the enables of their acceptance. A
                                                       burst accepted before a disable is checked and logged in
                                                       that group as if it were still enabled, and one accepted
                                                       after it is not checked there. An enable checks only the
                                                       bursts accepted after the write. The write sets no flag
                                                       and no sticky alert, and the other groups are unchanged.
gate opening in the core cycle of the counted burst's  The counted burst is logged with a framing error, and the
fourth entry                                           opening goes to the next armed burst without that entry.
                                                       Only a strobe with a spurious edge, or a burst too close
                                                       to the one before it, gives this.
``FORCE_HOLD`` during traffic                          the group is held until the release point of the next
                                                       burst armed after the write; bursts in between are
                                                       logged with no strobe or a framing error
ring write of ``ARRIVAL`` or ``TRACK`` during traffic  takes effect from the next burst decision or update
a burst's tap read and another burst's state read or   The tap read goes first and the other access waits a
write-back in one cycle                                cycle, so the tap read sees the word before that
                                                       write-back, and the later burst's update of a lane whose
                                                       tap the write-back changed is dropped.
``ALERT_CLEAR`` and a sticky event in the same cycle   The clear acts first, so the event's bit is set.
=====================================================  ==========================================================

Configurations
--------------

The host tells the configurations apart by ``ID``. Every other register and
field not listed here is the same in both.

==============================  ===============================  ===============================
item                            ``leveler``                      ``leveler_log2k``
==============================  ===============================  ===============================
``ID`` (``0x0000``)             0x4C45_0001                      0x4C45_0002
log's depth                     1,024 entries                    2,048 entries
``LOG_COUNT`` (``0x0011``)      ``10:0``, 0 to 1,024             ``11:0``, 0 to 2,048
``LOG`` window                  ``0x1000`` to ``0x1FFF``,        ``0x1000`` to ``0x2FFF``,
                                ``index`` 0 to 1,023             ``index`` 0 to 2,047
unlisted, below ``STATE``       ``0x2000`` to ``0x3FFF``         ``0x3000`` to ``0x3FFF``
log full, ``LOG_FULL`` set      ``LOG_COUNT`` = 1,024            ``LOG_COUNT`` = 2,048
log read                        one cycle                        two cycles
``BIST_DONE`` set at edge       25,622                           66,584
==============================  ===============================  ===============================

The edge of ``BIST_DONE`` is counted as in the start table of the integration
notes (section Resets and mode sequencing), from edge 0, the first that samples
``rst_n`` high. ``sts_done`` follows one or two cycles later.

Log read against log writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R is the rising edge of ``clk`` at which the log SRAMs take a ring read, and
the read's first cycle runs from R to R+1. In ``leveler`` the word is loaded
for the answer at R+1. In ``leveler_log2k`` the read has a second cycle from
R+1 to R+2, no log SRAM access is made at R+1, and the word is loaded at R+2.
A failing burst writes at most one entry every 12 cycles, so at most one log
write meets a read.

==============================  ===============================  ===============================
requests that meet              ``leveler``                      ``leveler_log2k``
==============================  ===============================  ===============================
log write and ring read due at  The write is made at that edge.  The same.
the same edge (the read's       The read takes the next edge
first cycle)                    with no write pending, which is
                                then R, and answers the word as
                                stored after the write.
log write due at R+1            The write is made at R+1, the    The write waits one cycle and is
                                edge at which the read's word    made at R+2, the edge at which
                                is loaded. The read answers the  the read's word is loaded. The
                                word as it was before the        read answers the word as it was
                                write.                           before the write.
log write due at R+2            no meeting                       The write is made at R+2. The
                                                                 read answers the word as it was
                                                                 before the write.
``LOG_CLEAR`` in the read's     The read has no second cycle.    The clear acts first, so a write
second cycle                    A clear leaves the read's word   waiting for R+2 goes to entry 0
                                as the SRAMs held it at R.       and ``LOG_COUNT`` becomes 1. The
                                                                 read answers the word as the
                                                                 SRAMs held it at R.
==============================  ===============================  ===============================

A ``LOG_CLEAR`` comes from a ``CTRL`` write, and the ring carries one frame
at a time, so a host cannot place one in the second cycle of its own log
read. The last row is the logic's rule, which no bench run reaches.
