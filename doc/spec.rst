Leveler specification
=====================

The leveler is the read-capture and per-bit leveling chip of a memory burn-in
tester. Up to 64 devices share one data bus on a burn-in board slot. The chip
receives their read bursts on four byte groups of eight DQ lanes and one strobe
each, captures every DQ bit through its own trained delay, checks the data
against a per-group PRBS, logs failing bursts, and keeps each bit centered in
its eye while the devices drift. It is one flat level in IHP SG13G2 with its
own pad ring of 74 pads and a 100 MHz core clock. A derivative with a log of
2,048 entries (``leveler_log2k``) is built from the same sources and differs
only as described in `Derivative with a 2,048-entry log`_.

The ports and the ring registers are listed in the interface specification
(doc/interface.rst). This document describes the function, the clocking, the
floorplan and the sizes from which the layout is derived.

Burst protocol
--------------

Commands
~~~~~~~~

A command is ``cmd_valid`` high for one ``clk`` cycle with the device position
on ``cmd_pos[5:0]``. Both are sampled on the rising edge of ``clk``. The board
must space commands at least 12 core cycles apart, which is the back-to-back
rate of one burst every 120 ns.

A command is accepted when the core is ready (the SRAM clear after reset has
ended), ``bist_mode`` is low, and at least 12 cycles have passed since the last
accepted command. A command that arrives earlier than that is dropped. A
dropped command is counted (``CMD_DROPPED``), sets the sticky ``drop`` alert,
and still advances every group's PRBS by one burst, because the devices answer
it. A command that finds six bursts in flight is dropped in the same way. A
command that arrives while the core is not ready is ignored without any
effect.

Every accepted command gets a tag, the number of commands accepted since reset
(the first gets 0). The tag is 44 bits wide, which lasts 24 days at the
back-to-back rate.

Burst timing at the pads
~~~~~~~~~~~~~~~~~~~~~~~~

The burst of a command accepted in cycle ``C`` has its expected preamble start
in cycle ``Tpre(g) = C + RL + ADJ(g)`` for group ``g``. ``RL`` (12 to 47) and
the per-group adjustment ``ADJ(g)`` (0 to 3) are ring registers. After the
adjustment every burst of a group must start within 3 ns of its expected time.

A burst, with ``P`` the time at which the strobe falls for the preamble:

========================  ===============================================
time                      strobe and DQ
========================  ===============================================
before ``P``              strobe high (pulled up), for at least 4 ns
``P`` to ``P+20 ns``      preamble, strobe low
``P+20 ns`` to ``P+100``  eight beats on four strobe periods, DQ
                          edge-aligned to both strobe edges, beat ``k``
                          starts at ``P + 20 + 10k`` ns
``P+90`` to ``P+110``     last half period and postamble, strobe low
``P+110``                 the devices release the bus and the board pulls
                          the strobe high
========================  ===============================================

Commands 12 cycles apart therefore give two cycles of preamble, eight of data,
one of postamble and one of turnaround, and the strobe is high for at least
4 ns before every preamble when both neighbouring bursts stay within 3 ns of
their expected times.

Expected data
~~~~~~~~~~~~~

Each group checks its data against its own PRBS-31 with the polynomial
x^31 + x^28 + 1. The generator state ``S[30:0]`` is seeded over the ring. One
step computes ``b = S[30] ^ S[27]`` and shifts ``S = {S[29:0], b}``. The bits
``b`` produced by successive steps form the expected data: beat ``k`` of a
burst carries the bits of steps ``8k`` to ``8k+7``, lane 0 first. A burst uses
64 steps. The PRBS of every group advances by 64 steps for every accepted or
dropped command, whether or not the group is enabled and whether or not data
arrives. After reset, and after each seed write, the burst of the next
accepted command starts from the seed. A seed write applies to the oldest
burst of the group whose toggle or window end (see `Arming, hold and
framing`_) has not arrived before the write's cycle, and the value is taken in
the cycle of that toggle or window end. A seed written after a command was
accepted but before its burst's ``Tpre`` therefore applies to that burst as
well, and one written from ``Tpre`` until the burst is decided applies to that
burst or to the next, and to no other.

Board requirements
~~~~~~~~~~~~~~~~~~

The testbench models the board within these limits:

- per-lane skew of up to 1.5 ns against the strobe, fixed per lane and
  position, with slow drift of up to 1 ns over a run;
- jitter of up to 100 ps on every edge;
- every burst within 3 ns of its expected time after the group adjustment;
- bit errors, dead devices (no strobe), short bursts (three strobe periods),
  and spurious strobe edges, which the chip must report where they disturb a
  burst (a framing error, or failing lanes on shifted samples); an edge while
  the gate is closed and no burst is armed changes nothing.

Clocks and resets
-----------------

============  ================  ===============================  =============================
clock         period            source                           domain
============  ================  ===============================  =============================
``clk``       10 ns (50 ns in   pad ``clk``, forwarded with the  core, FIFO read sides, BIST,
              ``shift``)        commands                         status
``dqs0..3``   20 ns             pads ``dqs0`` to ``dqs3``,       gate, capture, FIFO write side
                                through the strobe delay line
``ring_clk``  100 ns            pad ``ring_clk``                 ring shift register and
                                                                 handshake
============  ================  ===============================  =============================

The strobes are asynchronous to ``clk`` and to each other, and ``ring_clk`` is
asynchronous to all of them. In test mode (``test_mode`` high) root clock muxes
select ``clk`` for the strobe and ring domains, so that every flop shifts on
``clk``.

Clock gating
~~~~~~~~~~~~

Every register bank with an enable sits behind a library clock gate
(``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper). Each group's core logic
sits behind a group-level gate that opens only while the group has a burst in
flight, a PRBS step to make, or a ring access. The sequencer runs on a unit
gate while any command is in flight, and below it each group's registers,
each queue entry's progress fields, the queue pointers and the event pulses
have gates of their own that open only on the events that change them. With
back-to-back traffic the unit gate stays open, so without these a group
that receives nothing would still clock its share of the sequencer every
cycle. A disabled group's pointers still step over each burst, behind a gate
of their own, while the rest of its registers open only for bursts that the
group takes part in. The unit gate's copies that change seldom (the window
entry's drops and seed, the enables seen last and the counters' carries) are
clocked only when the copy differs from the value held. The strobe domains are gated at their root by the burst gate. In scan shift ``scan_en`` holds every clock gate
open through its test enable, and in BIST mode (``bist_mode`` high) the
group gates and the fail log's gate are open, so that the SRAMs are clocked.
The flops behind clock gates must be at least 90% of all flops.

Clock tree
~~~~~~~~~~

The tree of ``clk`` is built by a script from the data flow, not by the
layout tool's tree builder, so that every register sees the same stages.
The RTL gates a register at most twice: a first gate that drives gates (a
group's gate, the sequencer's unit gate, the fail log's unit gate) and a
local gate that drives registers. Each clock pin gets a slot for each of
the two, filled by its gate or, where it has none, by a buffer that stands
in for one. The stages from the pad are then the same on every path:

=====  ==============================  =====================================  =============================
stage  cell                            place                                  drives
=====  ==============================  =====================================  =============================
1      root buffer, ``sg13g2_buf_16``  20 um below the clock pad, top edge    the hubs
2      hub, ``sg13g2_buf_16``          centre of its taps, by pins            up to 4 taps
3      tap, ``sg13g2_buf_16``          centre of its region's clock pins      the region's first slots
4      first slot                      first gate (a copy for each region),   a buffer beside it
                                       or a stand-in buffer
5      buffer beside the slot          at the slot                            up to 8 fan-out buffers
6      fan-out buffer                  centre of its second slots             up to 8 second slots
7      second slot                     local gate, or a stand-in buffer       a buffer beside it
8      buffer beside the slot          at the slot                            up to 8 upper buffers
9      upper buffer                    centre of its leaf buffers             up to 8 leaf buffers
10     leaf buffer                     centre of its registers, which lie     up to 8 clock pins
                                       within 150 um (``CLOCK_LEAF_SPAN``)
=====  ==============================  =====================================  =============================

Regions and taps. The clock pins are split into eight regions by their
registers' places (weighted k-means, seeded from the pins farthest apart),
and each region's tap stands at the centre of its pins. Two hubs take four
taps each. Eight regions keep each tap's first slots within about 0.5 mm
and each hub's fan-out at four long wires; with one region per unit the
groups' registers, which run from the trackers beside the SRAM columns to
the checkers and the sequencer's group slices, would span 1.5 mm behind a
single gate.

Copies of the first gates. A group's gate drives about 20 local gates
spread over the whole width of the L. It gets one copy in each region that
holds its loads, every copy on the same enable and test enable, so that
each gated net stays within its region. The copies compute the same gated
clock, so the equivalence check sees one gate.

Depth and load. Every stage drives at most eight loads, the library's
fanout limit. Two levels below each second slot serve up to 512 pins; the
largest local gate drives 128. A leaf buffer's registers lie within 150 um
(``CLOCK_LEAF_SPAN``) and an upper buffer's leaf buffers within 400 um
(``CLOCK_UPPER_SPAN``), so a gate whose registers spread (group 0's checker
beat registers run over 0.9 mm) gets more leaf and upper buffers rather
than longer wires, as long as the buffer beside the slot keeps eight loads
at most. A small gate's registers pass the same two levels as a large
one's, so depth does not follow a gate's size.

Sizing. Each buffer below the taps takes the smallest size, from
``sg13g2_buf_1`` to ``sg13g2_buf_16``, whose loads see a slew of at most
``CLOCK_SLEW_TARGET`` (0.15 ns) at the slow corner, leaves first, so that a
driver is sized for its loads' final sizes. The estimates behind it price
the wires by the platform's extraction rules, which follow the routed
extraction of the tree below the taps to within a few picoseconds a stage;
they read the trunk, whose routed nets carry many vias, about 0.13 ns
early. The stand-ins stay ``sg13g2_buf_1``, the size of the gates they
stand for. The root, hubs and taps stay ``sg13g2_buf_16`` until the taps
are trimmed. A slew aim sizes the tree for its loads, where a stage-delay
aim sized long and short stages alike: most leaves fall from ``sg13g2_buf_4``
to ``sg13g2_buf_2``, most upper buffers from ``sg13g2_buf_8`` to
``sg13g2_buf_4`` and below.

Balance on the routed wires. Estimates cannot place the arrivals within
the spread aimed at (0.25 ns at slow, 0.15 ns at fast), because single
stages on long wires differ by more than that. A stage after detailed
routing (``flow/clock_balance.tcl``) therefore reads every clock pin's
arrival from the routed extraction at slow and fast and evens the tree in
up to ``CLOCK_BALANCE_ROUNDS`` (3) rounds. It balances the clock pins of
the registers behind the root buffer's tree. The pins clocked early on
purpose are left out of its aims and errors: the SRAMs and the fail log's
summary gates are hung again at their advance after each round (the
summaries 0.25 ns ahead of the aim at slow, the SRAMs 0.4 ns ahead at fast,
``CLOCK_ADVANCE_SRAM_FAST``, where their inputs' hold need lies), on their
gate's output or a buffer below it, since the next round evens out the
little that such a pin slows its branch, the status
flops stay on their own buffer, and the ring clock mux keeps the point that
the tree stage chose for it. The ring's own tree behind that mux, which the
tree builder makes, is balanced in the same rounds toward the median of
its 56 registers, without taps. Each round does the following:

- The taps are trimmed to the latest tap's arrival at slow in the first
  round, within ``CLOCK_TAP_WINDOW`` (30 ps), by the tap's size
  (``sg13g2_buf_4`` to ``sg13g2_buf_16``) and a buffer or delay cell ahead
  of it, within the slew limit below. The hubs' arms differ in length, so
  the trim is what makes the taps equal.
- Every cell below the taps, from the taps down, takes the size that brings
  its registers closest to the aims, the median arrival at slow and at fast
  of the first round once its taps are trimmed. A buffer grows to
  ``sg13g2_buf_8`` at most (``CLOCK_BALANCE_LARGEST``), and only where that
  cuts its error by a tenth, because a late branch sped up by larger cells
  costs clock power on every edge. The error of a register is its distance from the aim
  at slow plus 1.67 times its distance at fast (``CLOCK_BALANCE_FAST_WEIGHT``,
  the ratio of the two spread aims), squared, and a cell is judged by the
  mean and the worst over its registers. No resized buffer may give its
  loads more than 0.2 ns of slew at slow (``CLOCK_BALANCE_SLEW``), which
  keeps the registers within sign-off's 150 ps at the typical corner
  (about 0.24 ns at slow), and a cell whose loads already see more takes
  the size that brings them within it.
- Where the latest register of a whole branch is still more than 50 ps
  (``CLOCK_BALANCE_EARLY``) ahead of the aim, a buffer or delay cell
  (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) goes ahead of the branch, when it
  cuts the branch's error by a fifth at least.
- Only the resized and new cells are legalized, the nets on their pins are
  routed again, and the layout is extracted anew.

A round whose spread at slow plus 1.67 times the spread at fast, summed
over both trees, does not shrink is taken back (sizes, delay cells and early pins as they were, the
same nets routed again) and ends the stage. The skew between joined registers (at most 0.15 ns) is
not among the stage's aims. It follows from the spread and is measured over
every setup path at slow and hold path at fast by ``make clock_tree``. The parent
moves the bulk of its branch and its children the rest, so the rounds need
no order beyond top-down. Resizing alone leaves the branches whose stand-in
stages drive a single light load, where every buffer size gives about the
same delay, which is why the delay cells are needed. The aims are fixed
after the first round so that later rounds do not chase their own trims,
and the median keeps the mean latency close to the tree's own. The hold
repair follows this stage and sees the final tree.

Latency. The pad takes about 0.46 ns at the slow corner, the trunk about
0.85 ns, and the stages below the taps about 1.4 ns, so the registers are
clocked about 2.7 ns after the clock port before balancing. The tap trims
and delay cells add about 0.13 ns, against the 3.0 ns aimed at.

Wires. The root, hub and tap nets carry a non-default rule of twice the
width and spacing. Every net of the tree that reaches no register is routed
on Metal4 and Metal5 (``CLOCK_LAYERS``), the leaf nets on the signal layers.

The SRAMs' clock pins are direct loads of first gates (a group's gate for
the tracker SRAMs, the fail log's unit gate for the log SRAMs), so six
stages lie between their gate and the registers behind it. Each SRAM clock
pin moves up its branch to the buffer whose arrival comes closest to
``CLOCK_ADVANCE_SRAM`` (1.0 ns at slow, about 0.4 ns at fast) ahead of its
own, never onto a gate's output, which would slow every register behind the
gate. The SRAMs need about 0.33 ns of hold on their inputs at the fast
corner, their write inputs have about 5 ns of setup to spare at slow, and
their reads, which hold the worst setup path, gain the time.

The strobe and ring clocks keep the tree builder, behind their clock muxes.
Four kinds of clock pin are taken from a point of the tree ahead of their
own branch, behind the same gate:

=================================  ===========================================  ======================================
pins                               taken                                        reason
=================================  ===========================================  ======================================
status flops                       from a buffer of their own beside the root   the 8 ns output budget into 10 pF
                                   buffer (`Timing exceptions`_)
SRAM clocks                        about 1.0 ns ahead at slow                   input hold at fast; read setup
                                   (``CLOCK_ADVANCE_SRAM``)
fail log summary gates             about 0.25 ns ahead at the slow corner       the summaries copy the checkers'
                                   (``CLOCK_ADVANCE``)                          registers with no logic between, and
                                                                                the log entries copy the summaries
ring clock mux, ``clk`` input      where its arrival plus the ring's own tree   in scan shift the ring's registers
                                   meets the core registers' mean arrival       capture from the core's straight
=================================  ===========================================  ======================================

The strobe domains' test clock muxes take ``clk`` as clock pins of the tree,
like ungated registers. The scan chains follow one clock gate's branch at a
time, so that neighbouring flops share most of their clock path. The tree's
latency and spread, stage by stage, are in the run records.

Resets
~~~~~~

``rst_n`` resets the core, strobe and BIST logic. It is asserted
asynchronously and released through a two-stage ``reset_sync`` in ``clk``. The
strobe-domain registers take the synchronized core reset directly, because they
see no clock edge while their gate is closed and their group is held. In test
mode the synchronizer is bypassed and ``rst_n`` drives the resets directly.

``ring_rst_n`` resets only the ring side: the ring's request, acknowledge
synchronizer and state flops. The ring's frame shift register is not reset.

======================  ===========================================================
reset                   effect
======================  ===========================================================
``rst_n`` alone         Every core register returns to its reset value, the command
                        queue and the in-flight bursts are discarded, every group is
                        held, the log count and counters are cleared, and the state
                        SRAMs are cleared (64 cycles) once the reset ends. No command
                        is accepted until the clear has ended, and no ring frame is
                        applied before the fourth rising edge of ``ring_clk`` after
                        it (see below). A ring request pending at the reset is dropped and
                        answered as refused. The log SRAMs keep their contents.
``ring_rst_n`` alone    The ring's request is dropped without a spurious new one. A
                        frame that the core has already taken is applied in full, and
                        its answer is lost. The core is not affected.
both                    Both of the above.
======================  ===========================================================

Each reset must be held low for at least four ``ring_clk`` periods (400 ns,
40 core cycles) with all clocks running. That covers the two-stage reset
synchronizer, the two-stage handshake synchronizers on both sides of the ring,
and one strobe period. A shorter reset is not supported.

Count the rising edges of ``clk`` from edge 0, the first that samples
``rst_n`` high. The synchronized reset is released after edge 1, the clear
writes addresses 0 to 63 of every state SRAM at edges 2 to 65 and sets
``READY`` at edge 65, and a command sampled at edge 66 or later is accepted.
``sts_done`` follows ``READY`` one or two cycles later. The ring sees ``READY``
through a register and its two-stage synchronizer on ``ring_clk``, so ring
frames are applied from the fourth rising edge of ``ring_clk`` after edge 66
(after edge 3 in BIST mode), and a frame that ends at an earlier edge can be
refused.

Units
-----

The level is flat. Capture is per lane and per group, and most of the core is
per group, so that an idle group costs only leakage.

===================  =====  ==========================================================
unit                 count  function
===================  =====  ==========================================================
``strobe_path``      4      strobe delay line, test clock mux, burst gate with its
                            detector and edge counter, gate-opened toggle, hold input
``dq_lane``          32     DQ delay line of ``TAPS`` cells, early, center and late tap
                            muxes with their select registers, rising-edge hold flops
``group_fifo``       4      four entries of 48 bits, Gray write pointer, read side in
                            ``clk``
``group_checker``    4      reads one beat a cycle, compares center samples with the
                            group's PRBS, counts early and late disagreements per lane,
                            gives a per-burst summary
``lane_tracker``     4      owns the group's two state SRAMs: tap read before each
                            burst, training sweep and vote tracking after it
``burst_sequencer``  1      command acceptance, queue of six bursts, per-group arm,
                            hold and framing, tags
``fail_log``         1      merges the four summaries of each burst and writes failing
                            bursts to the two log SRAMs
``cfg_ring``         1      ring shift register, handshake into ``clk``, register file,
                            windows onto the state and log SRAMs
``sram_bist``        1      March C- on all ten SRAMs through their BIST ports, one at a
                            time
``status_port``      1      status outputs, each value held at least two cycles
===================  =====  ==========================================================

The wrappers are ``sram_state`` (64x64), ``sram_log`` (1024x64, or 2048x64 in the
derivative), ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync`` and ``delay_cell``. Pads are
instantiated in the top module ``leveler``; the core is ``leveler_core``.

Delay lines
~~~~~~~~~~~

A tap is one ``delay_cell`` (``sg13g2_dlygate4sd2_1``). A DQ line has
``TAPS-1`` cells and taps 0 to ``TAPS-1``, where tap 0 is the pad's input to the
line and tap ``t`` is the output of cell ``t``. Each DQ line must span at least 11 ns at the fast
corner on both edges, and every step must be under 500 ps at the slow corner
with 5% OCV, measured on the extracted layout. The line budget sets ``TAPS``
first; the derivation is in `Sizes`_.

The three tap muxes of a lane are instantiated trees of equal depth for every
tap, so that no step gains a mux level: three levels of ``sg13g2_mux4_1`` and
one of ``sg13g2_mux2_1``, which select among 128 inputs with the select bits
1:0, 3:2, 5:4 and 6. Sub-trees whose inputs all lie beyond ``TAPS-1`` are left
out, so every tap passes four mux levels. The remaining inputs beyond
``TAPS-1`` are tied low rather than to the last tap, which would otherwise
drive a dozen extra mux inputs and take a step of over 500 ps at the slow
corner. Staging clamps every code below ``TAPS``, so they are never
selected.

The strobe passes a fixed line of ``STROBE_TAPS`` (76) cells of the same kind,
about one beat (10 ns) at the fast corner, ahead of everything else in its
domain. A strobe cell drives only the next cell, so its step (about 131 ps at
the fast corner on the placed layout) is shorter than a DQ step.
Because DQ is edge-aligned and only delayed, an undelayed strobe edge would
sample the beat before its own. With the strobe delayed by about one beat,
each edge samples the beat that it starts, and the data eye lies inside the DQ
line's range at every corner. The sample point within beat ``k`` lies
``Ds - t * d`` after the start of the beat, where ``Ds`` is the strobe delay,
``t`` the tap and ``d`` the step. A centered eye needs about tap 30 at the fast
corner and about tap 50 at the slow corner. The strobe line is inverted at its
midpoint and again at its end, so that the difference between the cell's rise
and fall delays cancels and the 4 ns high pulse before a preamble keeps its
width.

Strobe path and capture
~~~~~~~~~~~~~~~~~~~~~~~

All control in the strobe domain is clocked by the falling edge of the delayed
strobe before the burst gate:

- While ``hold`` is high, the gate is closed and the edge counter is cleared
  (asynchronously).
- When the gate is closed and ``arm`` is high, a falling edge opens the gate,
  toggles the gate-opened toggle, and loads every lane's three select
  registers from the staging registers in the core.
- When the gate is open, each falling edge advances the edge counter, and the
  fourth closes the gate.

The gate drives a latch-based clock gate at the root of the strobe tree. It
opens at the preamble's falling edge, so the tree sees the rising edges of
beats 0, 2, 4 and 6 and the falling edges of beats 1, 3, 5 and 7, and the
release of the strobe after the postamble clocks nothing. The close path, from
the fourth falling edge to the clock gate's latch, has half a strobe period.

Each lane samples its three taps on the rising edge into hold flops. On the
falling edge the three falling samples go directly into the falling half of the
FIFO entry that the write pointer selects, with the held rising samples beside
them, and the write pointer advances. A burst therefore writes exactly four
entries, the last at its fourth falling edge. The DQ path is trained, not
timed.

FIFO
~~~~

Each ``group_fifo`` holds four entries of 48 bits: for each of the eight lanes,
the early, center and late samples of the rising and of the falling edge. The
write pointer is a three-bit Gray count in the strobe domain, synchronized into
``clk`` by a ``sync_2ff``. An entry is read only after the synchronized pointer
shows it, so its bits have been stable for at least two core cycles. The FIFO
is never reset by ``hold``.

Arming, hold and framing
~~~~~~~~~~~~~~~~~~~~~~~~

For each burst of an enabled group the sequencer:

1. reads the eight lanes' state at ``Tpre - 8`` and loads the staging
   registers (center = stored tap, early = center - ``TAP_OFFSET``, late =
   center + ``TAP_OFFSET``, each clamped to 0 and ``TAPS-1``);
2. raises ``arm`` at ``Tpre - 4``, and lowers it when the gate-opened toggle
   of that burst arrives or when its window ends. While two bursts of a group
   are armed at once, ``arm`` stays high and a toggle is charged to the older
   one;
3. releases ``hold`` at ``Tpre + HOLD_RELEASE`` if ``hold`` was set before this
   burst was armed;
4. decides whether the burst framed.

``hold`` is set by reset, by a ring force-clear, by any framing error or
missing strobe, and when a burst's decision leaves no later burst of the group
queued. It is released only at the point in step 3 of the first burst that is
armed after it was set. A decision made in cycle D sets hold from cycle D+2,
and only a burst whose arm rises after cycle D+2 releases it. A framing error or missing strobe decided while the
group is already held keeps a release that is already scheduled, so that
back-to-back traffic recovers after one lost burst. A force-clear cancels it.
While ``hold`` is high the
detector can neither toggle nor load the select registers. That point lies in the delayed
strobe's gap between the previous burst's last falling edge and the next
preamble, which with ``HOLD_RELEASE`` = 0 holds at both corners: the gap runs
from ``Tpre - 17`` ns to ``Tpre + 7`` ns at the fast corner and from ``Tpre``
to ``Tpre + 24`` ns at the slow corner. ``HOLD_RELEASE`` moves the point by
whole cycles for a chip whose strobe delay lies outside that range.

A change of ``GROUP_EN`` during traffic never flags a burst. Each burst keeps
the enables that ``GROUP_EN`` held in the cycle its command was accepted. A
burst accepted before a group is disabled is armed, checked and logged in that
group as if the group were still enabled, and the group's ``hold`` follows it
as above, so the group is held again once the decision of its last enabled
burst leaves no later burst queued. A burst accepted after the write is not
checked in that group. When a group is enabled, the bursts accepted before the
write are not checked in it, and the first burst accepted after the write
releases ``hold`` at its point in step 3. The write itself sets no sticky
alert and leaves the other groups' traffic and log as they are.

The gate-opened toggle and the write pointer are synchronized into ``clk``. A
toggle or an entry arrives in the cycle that starts at the second rising edge
of ``clk`` after its delayed strobe edge; ``LAST_ARRIVAL`` and ``A(g)`` count
that cycle from ``Tpre``. For
each group the sequencer keeps an arrival offset ``A(g)``, the cycle in which
the toggle is expected, counted from ``Tpre``. A burst is framed when:

- its toggle arrives within ``Tpre + A - 1`` to ``Tpre + A + 1``,
- four entries arrive after the toggle's cycle and up to ten cycles after
  it, the fourth no earlier than eight cycles after the toggle, and
- no other toggle arrives before the fourth entry or in its cycle.

The decision is made when the fourth entry arrives, ten cycles after the
toggle with fewer entries, or at once when another toggle arrives while the
entries are counted. A burst with no toggle by ``Tpre + A + 1`` has no strobe.
A toggle that arrives after ``arm`` rose but before the window is charged to
the armed burst as a framing error, and so is a burst that fails any
condition above. Such an early toggle is decided right away, without waiting
for entries, so that a burst cut off by a hold is decided while the group is
still held. Entries after the fourth belong to the next gate opening. While
``A(g)`` is 0 (after reset, or after the ring writes 0), the window is
``Tpre + 1`` to ``Tpre + 9`` and the first framed burst sets ``A(g)`` to its
measured arrival. ``LAST_ARRIVAL`` holds, for each group, the low four bits of
the cycle of the last toggle charged to a burst, counted from that burst's
``Tpre``.

The count starts from the write pointer as it stands in the toggle's cycle,
so an entry that arrives in that cycle belongs to neither burst. Another toggle
in the cycle of the fourth entry therefore decides the counted burst as a
framing error. This can only happen on a faulty strobe, because the closing
edge and the next opening edge must fall within one core cycle, and a burst
within the board's limits starts at least 24 ns after the last falling edge
of the burst before it. Such a count has taken an edge that is not one of the
burst's own, and a framing error keeps its samples out of the lane state and
reports the strobe, where a framed decision would train and track on them.

A framed burst is checked on the four entries that it counted, whichever
edges wrote them. Each entry holds the samples of the falling edge that wrote
it and of the rising edge before it. When the gate opens on an earlier burst's
edge, or a spurious edge falls inside the count, the samples are shifted
against the beats and the lanes fail where they differ.

A burst with no strobe or a framing error is logged with the group's flag, its
votes and sweep result are dropped, and ``hold`` is set. The hold clears the
gate and counter, so the next burst that is armed after the decision frames
again. With back-to-back traffic the decision comes after the next burst's
release point, so one further burst is lost and logged with a framing error.
Entries that arrive outside any framed burst are read and discarded.

Checking
~~~~~~~~

Each ``group_checker`` reads an entry as soon as the synchronized write pointer
shows it, and processes one beat a cycle: the rising half (beat ``2j``) then
the falling half (beat ``2j+1``) of entry ``j``. A burst starts at the entry
that the sequencer counted first, whose index comes with the toggle one cycle
after the toggle's cycle. An entry at that index that could be read in that
cycle waits one cycle. For each burst it gives:

- the 8-bit fail mask (a lane's center sample differs from the PRBS in any
  beat),
- the first failing beat (the lowest beat in which any lane fails, 0 if none),
- the center byte of every beat,
- per lane, the counts of early and late disagreements with center (0 to 8
  each).

The checker steps its PRBS by 64 for every burst, framed or not, and by 64 more
for each command dropped before the burst. Up to three dropped commands between
two accepted ones are accounted for. With more, the PRBS loses step until it is
seeded again, and the sticky ``drop`` alert says so.

The log keeps one summary per group, so the groups of one command must decide
within about 12 cycles of each other: ``A(g) + ADJ(g)`` may differ by at most 8
cycles between enabled groups. Each tracker keeps the captured taps of three
bursts, which allows an arrival offset of up to 11 cycles.

Per-bit state
~~~~~~~~~~~~~

State SRAM ``k`` (0 to 7) holds lanes ``4k`` to ``4k+3`` of every position, so
group ``g`` owns SRAMs ``2g`` and ``2g+1``. The address is the position. Each
lane has 16 bits:

=========  ==============================================================
bits       content
=========  ==============================================================
``6:0``    tap code
``7``      lock
``15:8``   locked: saturating signed vote count (-128 to 127).
           training: bit 15 is set while a passing window is open, and
           bits 14:8 hold the window's first tap.
=========  ==============================================================

Lane ``i`` of a group occupies bits ``16*(i%4)+15`` to ``16*(i%4)`` of its
SRAM's word.

After every reset the hardware clears all eight state SRAMs in parallel in 64
cycles, and no command is accepted until that ends. A stored tap code at or
beyond ``TAPS`` is read as ``TAPS-1``, for staging and for the comparison
below, and an applied update writes back the captured tap, so such a code
becomes ``TAPS-1``.

Each framed burst makes three accesses to each of its group's SRAMs: the tap
read at ``Tpre - 8``, a state read in the cycle after its last beat leaves the
FIFO, and a write-back. A burst that does not frame makes only the tap read.
The update of a lane uses the tap that the burst was captured with, and is
dropped, leaving the lane as stored, if the stored tap differs from it. This
happens when an earlier burst of the same position or a ring write changed the
tap after this burst's tap read.

Training (lock clear, training enabled). A lane passes a burst when all eight
of its center samples are correct. Let ``t`` be the captured tap.

- A pass with no window open opens one with first tap ``t``.
- A fail with a window open closes it. If the window (``first`` to ``t - 1``)
  holds at least ``MIN_WINDOW`` taps, the lane locks at
  ``first + (t - 1 - first) / 2`` (rounded down) with zero votes; otherwise
  the window is discarded and the field cleared.
- A lane that did not lock steps its tap to ``t + 1``. At ``TAPS-1`` a pass
  closes an open window as if the next tap had failed. A lane that steps past
  ``TAPS-1`` without locking returns to tap 0 with its field cleared and sets
  the sticky ``sweep`` alert.

A single chance match of eight bits therefore cannot lock a lane, because a
window must hold ``MIN_WINDOW`` consecutive passing taps (8 after reset).

Tracking (lock set, tracking enabled). The lane adds
``early - late`` (its early and late disagreement counts) to its votes with
saturation. When the votes reach ``+VOTE_THRESHOLD`` the tap steps up by one,
and at ``-VOTE_THRESHOLD`` down by one, and the votes clear. A step beyond
tap 0 or ``TAPS-1`` writes the lane's whole word as 0, which unlocks it and
restarts its sweep, and sets the sticky ``track_end`` alert. The vote add, threshold compare and tap step take
one cycle, from the SRAM read register to the tap register. With ``L`` the
edge at which the last beat leaves the FIFO (two cycles after the fourth entry
arrives), the state read is at ``L+1``, the new tap is in the tap register at
``L+3``, within the required seven cycles, and the write-back is at ``L+4``
(a cycle later when a tap read takes that cycle).

With training and tracking both disabled a framed burst still makes its state
read and write-back, which leave the word unchanged.

Log
~~~

A burst whose merged result has a failing lane, a missing strobe or a framing
error in any enabled group writes one 128-bit entry: one 64-bit word in each
log SRAM at the same address, the current log count. The fields are listed in
the interface specification. The log holds 1,024 entries (2,048 in the
derivative). When it is full,
further failing bursts are counted in ``LOG_DROPPED`` and set the sticky
``overflow`` alert. The ring reads entries by index and clears the log.

The 1024x64 SRAM gives data 7.35 ns after its clock at the slow corner, so its
output is registered at the macro before it reaches the ring. The derivative's
log read takes two cycles (`Log read in two cycles`_).

Ring
~~~~

Chips are daisy-chained on a 48-bit frame (write flag, 15-bit address, 32-bit
data) that shifts on the rising edge of ``ring_clk`` while ``ring_en`` is high.
When ``ring_en`` falls, the frame in the shift register is handed to ``clk`` by
a four-phase request and acknowledge, with the frame held stable. The core
takes the whole frame in one cycle, so it applies a whole frame or nothing. The
answer, including the data of a read, is loaded into the shift register and
shifts out with the next frame. The frame format, the answer and the minimum
gap between frames are in the interface specification.

A ring write to a state word writes one lane's 16 bits with the SRAM's bit
mask, so no read of the word is needed and no other lane is touched. It is held
off while any burst of that group lies between its state read and its
write-back, so it lands after the in-flight update, and it waits for any
cycle in which the burst pipeline uses the SRAM.

BIST and test
~~~~~~~~~~~~~

``bist_mode`` is a static pin, changed only while ``rst_n`` is low. With it
high, ``sram_bist`` runs March C- on each of the ten SRAMs in turn through
their BIST ports once the reset ends, the state SRAM clear does not run,
commands are ignored, and ``sts_done`` and ``sts_fail`` show the result.
``READY`` rises at edge 2 after the reset, so the ring can read the registers,
while the SRAM windows are refused.

``test_mode`` selects ``clk`` for every clock domain through the root clock
muxes and bypasses the reset synchronizer. ``scan_en`` holds every clock gate
open. Two scan chains of about equal length cover every flop, with lockup
latches where a chain changes clock or edge, and no chain ends on a
synchronizer's first stage. Each chain ends on a flop that holds still in the
functional mode (the BIST's registers or the ring's settings), so that the
scan outputs do not toggle with traffic. The chains are stitched in the
layout.

Crossings
---------

=================================  ==================  ===========================================
signal                             scheme              reason
=================================  ==================  ===========================================
FIFO write pointer (Gray)          synchronizer        one bit changes per strobe edge
gate-opened toggle                 synchronizer        one change per burst
FIFO entries                       qualified           read only once the synchronized pointer
                                                       shows them
ring request, ring acknowledge     synchronizer        four-phase handshake
ring frame, ring answer            qualified           held stable while the request or
                                                       acknowledge is high
core ready into ``ring_clk``       synchronizer        level, changes only around resets
``arm``                            other               changes only while the gate is open or
                                                       the bus is idle, see below
staged tap selects                 other               loaded before ``arm`` rises and stable until
                                                       after the detector's edge
``hold``                           reset               asynchronous clear, released only in the
                                                       delayed strobe's gap
``rst_n``, ``ring_rst_n``          reset               asserted asynchronously, released through
                                                       ``reset_sync`` (``rst_n``) or in the ring's
                                                       own domain
``test_mode``, ``bist_mode``       static              changed only in reset
=================================  ==================  ===========================================

``arm`` rises at ``Tpre - 4``, which for back-to-back bursts lies while the
previous burst's gate is open, and for an isolated burst while the bus is idle.
It falls when the burst's toggle arrives, while its gate is open, or at the end
of its window, when the group is held. The detector therefore never samples it
changing.

Timing exceptions
-----------------

Each exception stands in the SDC with its reason.

=====================================  ============================================  ==========================================
paths                                  exception                                     reason
=====================================  ============================================  ==========================================
DQ pads to capture flops and FIFO      ``set_max_delay -ignore_clock_latency`` with  trained, not timed; the bound keeps the
falling halves                         ``set_false_path -hold``                      delay line's wiring short
``arm`` and staged selects into the    the same                                      held stable by the arming protocol
strobe domains
synchronizer first stages, ring frame  the same                                      crossings listed above
and answer
status outputs                         multicycle 2 (setup), 1 (hold)                each value is held two cycles, which a
                                                                                     bench assertion checks
log SRAM data outputs to their output  multicycle 2 (setup), 1 (hold), in             no log SRAM access in the cycle after a
registers (``leveler_log2k`` only)     ``constraints/log2k.sdc``                      read
=====================================  ============================================  ==========================================

Test mode is set by case analysis in every mode. BIST mode is set only in the
``bist`` mode and left free in ``func``, so that the BIST registers keep their
clock and are timed there too; as a static pin it is bounded like the resets.
The three status flops stand right below their pads and are clocked from a
buffer of their own beside the root buffer, driven from the clock pad, because
the clock pad and the output pad into 10 pF take 7.2 ns of the status budget.
At slow they are clocked 2.20 ns ahead of the registers' mean arrival in
``leveler`` (0.674 against 2.875 ns from the port) and 2.30 ns ahead in
``leveler_log2k`` (0.651 against 2.949 ns), measured by ``make clock_tree`` on
sign-off's parasitics of release 2.1.

Constraints by mode
-------------------

=========  =================================  ==============================================
mode       clocks                             settings
=========  =================================  ==============================================
``func``   all six                            ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` free
``shift``  ``clk`` at 50 ns, reaching every   ``test_mode`` 1, ``scan_en`` 1
           flop through the test clock muxes
``bist``   all six                            ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
=========  =================================  ==============================================

Uncertainty is 0.3 ns (core), 0.6 ns (strobes) and 3 ns (ring) for setup and
50 ps for hold. Commands have 4.5 ns maximum and 1.0 ns minimum input delay,
ring ports 40 ns in and out, and status outputs 8 ns into 10 pF, all counted
from the clock pad. Timing is signed off at slow (1.08 V, 125 C) with 5% OCV
for setup and at fast for hold, in all three modes.

Floorplan
---------

The die is rectangular with 74 pads: 60 signal pads, five ``VDD`` and five
``VSS`` spread around, and two each of ``IOVDD`` and ``IOVSS``. The top-right
ninth of the core is empty of cells and signal wiring, kept for a temperature
sensor, so the core is an L.

==========================  ===============================================================
side                        pads, in order along the side
==========================  ===============================================================
left, top to bottom         ``VDD``, group 0 (``dq0[7:4]``, ``dqs0``, ``dq0[3:0]``), ``VSS``,
                            group 1 likewise, ``VDD``
bottom, left to right       ``VSS``, group 2 (``dq2[7:4]``, ``dqs2``, ``dq2[3:0]``), ``VDD``,
                            group 3 likewise, ``VSS``
top, left to right          ``rst_n``, ``cmd_valid``, ``cmd_pos[5:0]``, ``clk``, ``sts_done``,
                            ``sts_fail``, ``sts_alert``, ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
right, bottom to top        ``ring_clk``, ``ring_rst_n``, ``ring_en``, ``ring_in``,
                            ``ring_out``, ``test_mode``, ``scan_en``, ``bist_mode``,
                            ``scan_in[1:0]``, ``scan_out[1:0]``, ``VDD``, ``VSS``, ``IOVDD``,
                            ``IOVSS``
==========================  ===============================================================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

A capture band about 150 um deep along the left and bottom edges holds each
lane's delay line, muxes and capture flops in line with its pad, and each
group's strobe path and FIFO. The SRAM LEF blocks Metal1 to Metal4 and Metal5
runs horizontally, so a macro can be crossed only by horizontal wires. Every
state SRAM is therefore a column (R90 or R270) with its pin edge toward its
group's logic, and no horizontal row of macros stands between a capture band
and its group's logic. The left groups' columns stand side by side along the
left capture band, each pair spanning its group's 784 um of edge. The bottom
groups' columns stand up from the bottom capture band at the inner end of each
group's pads. In the base configuration the two log SRAMs are stacked at the
top of the left leg with their pin edges down toward ``fail_log`` and a channel
of about 100 um between them. The sequencer sits under the command pads, and
the ring, BIST and status logic near the right side.

The power grid is on TopMetal1 and TopMetal2, fed from the ten core supply
pads through the pad ring, with Metal5 straps over each SRAM to reach its
Metal4 supply pins. Signals use Metal1 to Metal5. The static IR drop must stay
within 2% per rail at 1.25 times full-load power, so within 1.6% at full-load
power.

Spare cells
~~~~~~~~~~~

Spare cells allow a logic fix after tapeout to be made in Metal1 to Metal5
and their vias alone. They stand in 20 clusters of 33 cells each:

====================  ===========  ==============================================
cell                  per cluster  typical use in a fix
====================  ===========  ==============================================
``sg13g2_inv_1``      4            polarity of a new term
``sg13g2_nand2_1``    6            new enable or qualifying term
``sg13g2_nor2_1``     4            new enable or qualifying term
``sg13g2_a21oi_1``    2            a term added to an existing next-state function
``sg13g2_o21ai_1``    2            a term removed from a next-state function
``sg13g2_mux2_1``     2            a register's hold path, a readback bit
``sg13g2_buf_2``      2            a longer connection
``sg13g2_sdfrbpq_1``  3            a new register, of the kind every register uses
``sg13g2_tielo``      8            ties the spares' inputs, eight inputs each
====================  ===========  ==============================================

The count follows the late fixes that this design can expect. A sequencer or
tracker decision changed in every group needs about six two-input gates, an
AOI or OAI and a mux per group, and a status bit added to the ring needs a
register, a mux into the readback and a few gates. One extra register per
group takes one of the three flops of that group's cluster. Each cluster holds
18 logic gates and 3 flops, enough for one such change in one place.

One cluster stands at the centre of the registers of each unit that such
fixes touch: the sequencer's four group slices, each group's tracker and
checker, both fail-log slices, the ring, the status port and the BIST. The
flow moves each centre to the nearest place that lies on a row, at least
20 um from any fence, blockage or macro halo and at least 90 um from another
cluster, so no cluster stands in a capture band, a lane column or a channel
beside an SRAM. A 360 um grid adds a cluster at each free point with no unit
cluster within 216 um, which gives three more. The 660 spare cells take
8,673 um2, 0.90% of the standard-cell area, and raise the utilization of the
L from 52.1% to 52.3% after placement.

Every input is tied low and every output is left open. The gates and tie cells
are held under dont_touch, so repair neither sizes nor removes them. The
flops are not, because the tree builder stops on a flop under dont_touch. A
spare flop has its clock, data, scan and reset inputs tied low, so it is held
in reset with its output at 0. It then draws no clock power, shows no X in a
four-state simulation, needs no hold repair, and cannot upset a clock tree
that is already balanced. A flop with a tied clock cannot shift, so the spare
flops stand off the scan chains, and the floorplan check accepts a flop off
the chains only if its clock is tied. A fix that uses a spare flop connects
its clock to the nearest leaf net of its clock, its reset to the unit's reset
and, to keep it testable, its scan input and output between two neighbours on
a chain.

The spares are inserted by the flow after global placement and scan stitching,
ahead of repair and legalization. ``make spares_report`` lists each cluster's
place and free cells in the final layout, the cells that a patch used, and the
distance from each unit's register centre to the nearest free cell of each
kind. A gate or flop is used when its output is connected. A tie cell drives
its own cluster's spare inputs from the start, so it counts as used only when
its net also reaches a pin outside the cluster.

Sizes
-----

Delay line. With ``sg13g2_dlygate4sd2_1`` at about 15 fF a tap, the kit's
Liberty gives a step of 154.4 ps (rise) and 166.3 ps (fall) at the fast corner
and 393.0 ps and 419.1 ps at the slow corner with 5% OCV. A span of 11 ns at
fast on the rising edge needs 72 steps on Liberty alone, but the lines measured
on the first placed and routed layouts spanned only 10.65 to 11.08 ns with 72
steps, and one line of the routed layout with 75 steps still spanned only
10.958 ns. ``TAPS`` is therefore 77 (76 cells, about 11.1 ns on that line),
which leaves the slow step under 500 ps. Every legal ``TAPS`` gives
about 38,700 instances, each tap adding 32 delay cells, so the instance count
does not choose between them. The strobe line is 76 cells for 10 ns at fast.

Area. About 4,900 flops (all scan, 63.5 um2 each), 2,600 delay cells and
2,300 mux4 cells give about 0.53 mm2 of standard cells before the clock tree
and repair, and about 0.7 mm2 after them and the hold buffers at the SRAM
inputs. The SRAMs take 0.93 mm2 (eight of 784.48 x 64.36 um and two of
784.48 x 336.46 um). At 52% utilization of the L (cells and macros over the
L's area) the L is about 3.1 to 3.3 mm2, its bounding box about 2.0 x 1.83 mm,
and the die about 2.45 x 2.27 mm with the pad ring. The count at the first
synthesis replaces these estimates in the run records, and the fit script
places macros, bands and channels into the L before placement.

Verification
------------

The Python reference model (``model/``) follows this specification and the
interface specification. For a stimulus it predicts the log entries, the status
outputs, and every lane's tap and lock state after training and tracking. The
self-checking top-level testbench drives the board model and checks every log
entry, status output and tap against the model's expectations, which are
generated into ``tests/cases/``.

In simulation each delay cell takes the library's rise and fall delay at the
fast or the slow corner (``+corner=slow``), and the strobe cells their own.
Edge times down a line are exact to the picosecond. A tap's net takes its new
level when a strobe line end next changes, which is when every flop that
samples a DQ tap is clocked in the functional mode. The bench runs took
36.7 s together in Verilator in sign-off run ``release13``, under 40 s.

=================================================  ======================================
target                                             measured by
=================================================  ======================================
timing in every mode and corner, IR drop, DRC,     sign-off command
LVS, antennas, density
throughput (``burst_cycles`` at most 12)           full-load run, ``FIGURE burst_cycles``
standard-cell power: idle at most 15% of full      own script, three workloads on the
load, one group at most 40%                        final netlist
at least 90% of flops behind clock gates           own script on the final netlist
no SRAM enabled and no group clock edge when       bench assertions
idle, at most four accesses per state SRAM per
burst, vote-to-tap within seven cycles
delay line span and step, both edges               own script, extracted timing
utilization of the L, pad sides, keep-out, macro   own script in CI
orientation, routing layers, chains
scan shift through every chain, no unknown         own simulations
control output after reset
=================================================  ======================================

Derivative with a 2,048-entry log
---------------------------------

Long burn-in runs fill the 1,024-entry log, so the derivative
``leveler_log2k`` holds 2,048 entries. It is the same chip in every other
respect, with the same top module ``leveler``, ports, pads and pad order,
clocks, modes, resets, units, state SRAMs and targets. The log's depth, the log
SRAMs, the log read's latency with its one timing exception, the BIST's length
and the outline differ. The register values of each configuration are listed
in the interface specification, section Configurations.

=========================  ==========================================  ===========================================
item                       ``leveler``                                 ``leveler_log2k``
=========================  ==========================================  ===========================================
design file                ``design.json``                             ``designs/leveler_log2k.json``
log depth                  1,024 entries                               2,048 entries
log SRAMs                  two ``RM_IHPSG13_1P_1024x64_c2_bm_bist``,   two ``RM_IHPSG13_1P_2048x64_c2_bm_bist``,
                           784.48 x 336.46 um                          784.48 x 626.70 um
log SRAM data after its    7.35 ns                                     8.99 ns
clock, slow corner
log read                   one cycle                                   two cycles
constraint files           ``func.sdc``, ``shift.sdc``, ``bist.sdc``   the same, with ``log2k.sdc`` added in
                                                                       ``func`` and ``bist``
sign-off configuration     ``signoff/leveler.toml``                    ``signoff/leveler_log2k.toml``
limits                     ``signoff/leveler.limits.toml``             ``signoff/leveler_log2k.limits.toml``, the
                                                                       base's limits without the outline goal
outline                    frozen, die 2,810 x 2,646 um                derived from the first synthesis, frozen at
                                                                       the first full pass
=========================  ==========================================  ===========================================

Depth parameter
~~~~~~~~~~~~~~~

One set of sources builds both configurations. The log's depth is one RTL
parameter, taken from the define ``LEVELER_LOG_DEPTH`` that each
configuration's design file sets for synthesis and for the bench alike. The
widths of ``LOG_COUNT`` and of the log address, the ``LOG`` window, the count
at which the log is full, the low byte of ``ID`` and the log read's latency all
follow from it. The latency is one cycle at 1,024 entries and two at 2,048.
The log SRAM wrapper names both macros and takes the 2048x64 where the design
file also sets ``LEVELER_LOG_2048``, as the derivative's does, so that the
macro's instance keeps the base's name (``u_log0.u_macro``) and the RTL
names every macro that it can hold.

No RTL, bench or flow file is copied for the derivative. The flow takes the
configuration as a make variable and builds each in its own folder, the
derivative in ``build/leveler_log2k``. At 1,024 entries the base synthesizes
to the same logic as before the parameter was introduced.

Log read in two cycles
~~~~~~~~~~~~~~~~~~~~~~

The 2048x64 SRAM gives its data 8.99 ns after its clock at the slow corner.
With 5% OCV that leaves too little of a 10 ns cycle, after 0.3 ns of
uncertainty, for the wire, the clock skew and the register's setup, so the
derivative's log read takes two cycles. Let R be the rising edge of ``clk`` at
which the log SRAMs take a read. The read's first cycle runs from R to R+1 and
its second from R+1 to R+2.

- The log SRAMs are enabled for edge R alone, and their address stays as it
  was at R until R+2.
- No log SRAM access, read or write, is made at R+1.
- The output register of each log SRAM loads at R+2, and at no other edge for
  that read.

The data outputs therefore hold the read's word through the whole second
cycle. Enabling the SRAMs at R+1 as well would start a new read whose data is
due at R+2 after a single cycle, and the multicycle below would hide that
path. Ring reads and the BIST's reads of the log SRAMs both use this read. Log
writes stay one cycle.

A log write that falls due at R takes the SRAMs first, as in the base, and the
ring read is issued once no write is pending. A log write that falls due at
R+1 waits one cycle and is made at R+2, the edge at which the register loads.
A failing burst writes at most one entry every 12 cycles, so a waiting write
never meets a second one. A ``LOG_CLEAR`` in the read's second cycle acts
before the waiting write, which therefore goes to entry 0. The read answers
the word as the SRAMs held it at R. The outcomes at the ring are tabled in the
interface specification.

The path from the log SRAMs' data outputs to their output registers, and no
other, carries a multicycle of two for setup and one for hold. It stands in
the derivative's own constraint file ``constraints/log2k.sdc`` with the reason
"no log SRAM access in the cycle after a read", and sign-off reads that file
in the derivative's ``func`` and ``bist`` modes. The base keeps its one-cycle
read and its constraint files as they were, so this multicycle is the one
constraint that differs between the two builds.

A bench assertion keyed on the read latency checks every log read in both
configurations. At a latency of two it requires that no log SRAM is enabled at
R+1 and that the output register loads at R+2 alone. At a latency of one it
requires the load at R+1.

BIST length
~~~~~~~~~~~

The BIST runs March C- on all 2,048 words of each log SRAM, with an idle cycle
after every read of a log SRAM, which is the cycle after a read above. Each
word takes one cycle in the first element (write), three in each of the next
four (read, idle cycle, write) and two in the last (read, idle cycle), so a
log SRAM takes 2,048 x 15 = 30,720 cycles against 10,240 in the base. The
state SRAMs keep their 640 cycles each. The whole BIST takes 8 x 640 +
2 x 30,720 = 66,560 cycles (about 0.67 ms at 100 MHz) and a few cycles at each
change of element and of SRAM. ``BIST_DONE`` is set at edge 66,584, against
25,622 in the base, with edges counted as in `Resets`_ from the first that
samples ``rst_n`` high, and ``sts_done`` follows one or two cycles later.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The log SRAMs take 0.983 mm2 against the base's 0.528 mm2, so the ten macros
take 1.387 mm2. A macro 627 um high does not fit the base's stack of two at
the top of the left leg beside the notch, so the fit script places the log
SRAMs again under the base's rules:

- Both log SRAMs stand in one leg with their pin edges toward ``fail_log``.
- No horizontal row of macros stands between a capture band and its group's
  logic.
- The notch stays a ninth of the new core at its top-right corner.

The outline is derived from the count at the derivative's first synthesis, in
this order:

1. The synthesized standard-cell area is scaled by the growth that release 1.4
   showed from its synthesized netlist to its final layout (clock tree,
   repair, hold cells and spare cells). The two configurations differ in
   standard cells only by the log's extra address and count bits and its read
   control.
2. The 1.387 mm2 of macros are added, and the sum at 52% utilization gives
   the area of the L.
3. The core is nine eighths of the L, at release 1.4's aspect ratio (a core
   of 2,089.92 x 1,920.24 um) to begin with.
4. The fit script places the macros, bands and channels into that L. If they
   do not fit, the aspect ratio changes first, and the utilization stays at
   52%.
5. The die adds the pad ring and seal of release 1.4, about 720 um to the
   width and 726 um to the height of the core.

The figures are recorded with the derivative's first synthesis, and the
outline is frozen at its first full pass, when the die area joins its limits.
The fit places the stack against the notch's left edge, 40 um below the
core's top edge so that the clock's root buffer and the status flops keep
their places below their pads, and moves group 3's columns to the stack's
right where they would meet it. The spare cells' rule gives 19 clusters in
that floorplan, one fewer than the base's, because the stack covers one of
the grid points.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench runs in both configurations, each with the define of its own design
file, and the BIST runs of both must stay within the bench's 40 s together.
The derivative adds a run that fills the log to 2,048 entries, drops further
failing bursts and clears the log, and a run that meets a ring read of the log
with a log write at R, R+1 and R+2. A ``LOG_CLEAR`` cannot reach the log in a
read's second cycle, because it comes from a ``CTRL`` write and the ring
carries one frame at a time, so no run makes one there. The full-load power workload stays at 1,024 bursts at most,
which fits either log. The equivalence checker proves the base's synthesized
netlist equal before and after the depth parameter, so the released logic is
unchanged. Sign-off times the base without the multicycle and the derivative
with it.
