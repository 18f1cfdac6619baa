Design review
=============

The plan was read against the requirements before any design work, and again
later, by readers who had no part in it. Each finding below was worked as a
concrete case, and the specification carries the fix. The last column names
the bench run (``+test=NAME``), script or run record that covers it. Whether
each cover passes today is in the run records and the pending list
(``signoff/pending``), not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - An undelayed strobe edge samples the beat before its own, and the last
       beat is never taken, so training never finds eight correct beats.
     - serious
     - A fixed strobe delay line of about one beat at the fast corner ahead of
       the whole strobe domain.
     - ``train_fast`` and ``train_slow``: clean bursts give no log entry and
       every lane locks inside the line.
   * - With capture flops and FIFO entries on the same falling edge, each
       entry gets the previous falling sample.
     - serious
     - Falling samples go directly into the falling half of the entry that the
       write pointer selects.
     - ``full_load`` and ``one_group``: back-to-back bursts over alternating
       positions log only the injected failing bits.
   * - At 64 taps the line spans 9.95 ns at the fast corner, short of 11 ns.
     - serious
     - ``TAPS`` is set by the line budget first (at least 72), with mux trees
       of equal depth for every tap, and both edges are measured.
     - ``scripts/delay_line.tcl`` (``make delay_line_routed``) on the routed
       layout at fast and slow, both edges.
   * - The bottom edge of a 1.93 x 1.78 mm core needs about 2,100 um, and
       horizontal SRAM rows cut the bottom groups off from the core.
     - serious
     - Every state SRAM is a column facing its group, channels are sized from
       signal counts, the area is re-estimated, and a fit script places
       macros, bands and channels into the L.
     - ``scripts/fit.py`` and ``scripts/check_floorplan.py`` in CI, and the
       placements' congestion and global-route overflow in the run records.
   * - The first pointer change reaches ``clk`` after a four-cycle time-out,
       so on-time bursts are flagged as missing.
     - serious
     - A gate-opened toggle beside the pointer, and a window from the arrival
       offset that allows for the strobe delay, the synchronizer and the skew.
     - ``framing``: bursts early, on time and late within 3 ns carry no flag,
       and a missing strobe is flagged.
   * - At ``RL`` 47 with adjustment 3, five commands are live when the next
       arrives, and a lost command slips the PRBS and tags.
     - serious
     - A queue of six. A command closer than 12 cycles is dropped, counted and
       flagged, and the PRBS still advances.
     - ``commands``: ``RL`` 12 and 47 with adjustment 3, and a command at
       11-cycle spacing.
   * - The write-back of an in-flight burst undoes a ring write to the same
       state word.
     - serious
     - Ring writes are masked writes of one lane, held off between any state
       read of the group and its write-back.
     - ``ring_state``: the write at every cycle offset of the burst pipeline,
       with the stored value checked.
   * - Positions arriving a cycle apart in skew leave no falling edge for the
       next preamble.
     - serious
     - Every burst of a group must start within 3 ns of its expected time, and
       a violation is a framing error.
     - ``framing``: position skew swept across the limit, and one burst beyond
       it, which is flagged.
   * - A short burst or a spurious edge misframes every later burst.
     - serious
     - A burst that does not frame is logged with a framing flag, its votes
       and sweep result are dropped, and the group is held until the release
       point of the next armed burst.
     - ``framing``: a short burst and an extra edge, after which bursts frame
       again.
   * - Vote counts overflow at thresholds above 120.
     - minor
     - Saturating add, threshold stored within 1 to 120.
     - ``ring_state``: threshold 120 with maximal votes.
   * - State SRAMs are undefined after reset, and a random lock bit keeps a
       lane from training.
     - minor
     - Hardware clear after reset with no command accepted until it ends, and
       tap codes at or beyond ``TAPS`` read as the last tap.
     - ``commands``: a command at the last edge of the clear and at the first
       after it; the four-state reset simulation (``tests/reset_x_tb.sv``).
   * - A 32-bit tag wraps after about 515 s at the back-to-back rate.
     - minor
     - A 44-bit tag.
     - The interface specification's log entry, and the tag field checked in
       every logged entry.
   * - Tap selects switched in ``clk`` can change under the previous burst's
       last samples once the strobe is delayed.
     - minor
     - The selects load from staging registers on the detector's edge.
     - ``train_fast``, ``train_slow`` and ``full_load``, with back-to-back
       bursts of different positions.
   * - Full load fills the log in 1,024 bursts, after which no log write
       happens.
     - minor
     - The power workload spans at most 1,024 bursts from an empty log, and a
       clear that meets a write has a defined outcome.
     - ``full_load`` and ``log``.
   * - The status pads drive 10 pF, beyond the pad's Liberty limits.
     - minor
     - The pads' outside pins are listed as macro pins held to their tables.
     - The sign-off electrical check, with the pads' outside pins under
       ``[[timing.macro_pin]]``.
   * - The area estimate left out scan flops and the hold buffers at the SRAM
       inputs.
     - minor
     - Both are in the revised estimate.
     - Cell counts at the first synthesis and placement in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A sweep from tap 0 at the slow corner passes wrong-beat taps by chance
       once in 256 bursts, and a one-tap window locks a lane off its eye.
     - serious
     - A lane locks only on ``MIN_WINDOW`` consecutive passing taps (8 after
       reset); shorter windows are discarded and the sweep continues.
     - ``train_slow``, with a lane whose skew puts chance matches ahead of its
       eye, and the model's unit tests.
   * - After one short burst in back-to-back traffic the gate is closed by the
       next preamble and opens on a data edge, and the plan's clear waits for
       an empty slot that never comes.
     - serious
     - A framing error holds the group, and the hold is released at the next
       armed burst's expected preamble (``HOLD_RELEASE`` cycles later), inside
       the delayed strobe's gap at both corners. One further burst is lost and
       flagged.
     - ``framing``: a short burst inside back-to-back traffic, with the bursts
       after it checked.
   * - At the fast corner a gate that opens one strobe period late still lands
       inside the fixed eight-cycle window, so a shifted burst counts as
       framed.
     - serious
     - Each group keeps its arrival offset (learned from the first framed
       burst or written over the ring), and the toggle must arrive within one
       cycle of it.
     - ``framing`` at the fast corner: a burst opened on its first data edge
       is flagged.
   * - Arm rises with the gate closed while an unaccepted burst's strobe is
       running, so the detector samples arm changing or opens inside that
       burst.
     - serious
     - A group is held whenever its bursts are not being captured, and
       released only at the release point of an armed burst.
     - ``resets``: a core reset in mid-traffic with the board still answering
       every command; ``commands``: commands during the SRAM clear.
   * - A ring read-modify-write that starts just before a burst's state read
       either loses the ring write or undoes the burst's update of the other
       lanes.
     - serious
     - The ring writes one lane with the SRAM's bit mask, so it needs no read
       and touches no other lane.
     - ``ring_state``: ring writes at every cycle offset of the burst
       pipeline.
   * - The 4 ns high pulse before a back-to-back preamble can vanish in the
       strobe delay line if the cell's rise and fall delays differ.
     - serious
     - The strobe line is inverted at its midpoint and at its end, so the
       mismatch cancels.
     - The pulse-width part of ``scripts/delay_line.tcl`` at both corners.

Findings during closure
-----------------------

These were found after RTL freeze by the closure runs and by reading the
landed design against the requirements, not by a review of the plan. One
changed the RTL: the sequencer's clock enables, after the power reports
showed where one group's margin went.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A strobe toggle in the core cycle of a burst's fourth FIFO entry is
       framed by the framing rule and a framing error by the decision rule.
     - minor
     - The rule is settled as a framing error, which only a faulty strobe
       can cause; the model predicts it.
     - ``framing``: a toggle in the cycle of the fourth entry.
   * - A group disabled while one of its bursts counts loses that burst and
       every burst of the group in flight behind it, not one.
     - minor
     - None in release 1.2, whose interface stated the loss. Release 1.3
       removes it (Findings after release 1.2).
     - ``commands``: group 1 disabled with four bursts in flight, which
       now frame.
   * - ``FORCE_HOLD`` takes the same sequencer path as a disable and probably
       loses bursts in the same way.
     - minor
     - None in the frozen RTL; the model predicts the cut burst and every
       burst in flight behind it up to the first gap, each with a framing
       error.
     - ``commands``: a force in every group while a burst counts, with
       bursts two slots apart and back to back.
   * - The ``clk`` tree took 4.4 ns from the pad at slow, 11.8 buffers of it
       ahead of the first clock gate, because the gates stood by their enable
       logic up to 1 mm from their registers.
     - minor
     - Gates at the median of their loads, a 0.2 ns slew aim, and early
       clock pins for the SRAMs and the fail log summaries.
     - ``make clock_tree``, record Clock tree and hold repair.
   * - 4,552 hold delay cells, 2,400 of them on scan inputs whose chains
       crossed gated branches, and 734 in shift mode where the ring's
       registers ran 3 ns ahead of the core.
     - minor
     - Chains stitched one gate's branch at a time; the ring mux takes
       ``clk`` from a matching point of the tree.
     - record Clock tree and hold repair.
   * - The flow's timer read 0.34 ns less setup than sign-off, because its
       extraction put 1.5 pF of bond pad shapes on every port net.
     - minor
     - Timed extraction as sign-off extracts, with the port nets left out.
     - ``make timer_correlation``, record Timer correlation.
   * - Vote to tap was checked only through a write-back proxy, and the
       resets only from one start state.
     - minor
     - The interval is measured on every tap step; the resets run from
       random start states.
     - ``make bench`` (``FIGURE vote_to_tap_cycles``), ``make bench_random``
       in CI.
   * - One group took 38.9% of full-load cell power at typical and 39.2% at
       slow against a limit of 40%, because the sequencer's unit gate clocked
       29 registers on every cycle of traffic and each disabled group's
       sequencer registers were clocked while its pointers stepped.
     - minor
     - RTL: a disabled group's pointers have a gate of their own, and the
       unit gate's seldom-changing copies are clocked only when they change.
     - ``make power_reports``, record Power reports; the bench's runs.
   * - The chain that ended on a checker register made ``scan_out[0]`` toggle
       with traffic (0.66 mW in its pad), and a chain that ended on a BIST
       register left ``scan_out[1]`` untimed in shift, since sign-off holds
       the BIST constant there.
     - minor
     - Both chains end on the ring's settings, chosen from all flops.
     - sign-off's constrained and power checks.
   * - Three Metal1 spacing markers between abutting lane muxes stood through
       every routing round, and with markers left the router skipped its
       antenna repair (239 nets over the ratio in sign-off).
     - minor
     - The ECO stages move the cells at each marker by a site and route
       again, by rounds.
     - sign-off's routing and antenna checks.
   * - The die had no spare cells, so no logic change after tapeout could be
       made in metal alone.
     - minor
     - 20 clusters of 33 spare cells by the units where late fixes land,
       inputs tied low, the flops held in reset off the scan chains.
     - ``make spares_report``, record Spare cells; the floorplan check.
   * - Sign-off's IR check judges the drop but not the current density of
       the grid.
     - minor
     - Every supply wire and via is judged against the kit's DC limits at
       1.25 times full-load power.
     - ``make grid_em`` in ``make signoff``, record Supply grid current
       density.
   * - The pads' LEF has no antenna figures, so the core nets into the 74
       pads were not judged for antennas.
     - minor
     - The kit's antenna deck in a stricter form, run on the final stream.
     - ``make antenna_strict``, record Stricter antenna check.
   * - Mutant 15 (a group clock enable stuck at 1) was argued to cost power
       only, and no test caught it.
     - minor
     - The bench checks that no edge reaches a group's gated clocks while
       the group is idle or disabled.
     - ``one_group``, record Mutant survivors.
   * - Every sign-off simulation uses the project's SRAM models, which had
       been compared with the kit's models by reading only.
     - minor
     - Both models of each size run side by side on random traffic, every
       output compared every cycle.
     - ``make sram_lockstep`` in CI, record SRAM models against the kit's.
   * - The ring transfer resets were swept only at the bench's 20 ns ring
       clock, where the handshake takes 16 core cycles, not 50.
     - minor
     - The sweep is generated for the 100 ns ring clock as well.
     - ``make resets_ring100``, record Resets from a random start state.
   * - A hold repair cell of the delay lines' kind on a logic path made the
       bench's delay model see a forked line in gate simulation.
     - minor
     - Repair never uses that cell.
     - sign-off's gatesim check.
   * - A Metal2 short at a rotated SRAM's pin edge came back on the next pair
       of nets through three rounds of marker repair.
     - minor
     - A marker on a macro reroutes every net whose pin lies within 3 um.
     - sign-off's routing check.
   * - The routed-wire hold repair aimed at 0.05 ns, and sign-off's fast
       extraction read 41 ps less than the flow on an SRAM data input, which
       failed hold by 14 ps.
     - minor
     - The routed-wire repair aims at the tree's margin of 0.1 ns.
     - sign-off's slack check.

Findings after release 1.2
--------------------------

This finding changed the RTL after release 1.2, and the change was made in
release 1.2's layout in metal alone (run record Metal-only patch for a group
disabled during traffic).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A host that drops a byte group during a run by clearing its
       ``GROUP_EN`` bit loses every burst of that group in flight, each
       logged with a framing error or no strobe and the sticky alert set,
       so good devices read as failing.
     - serious
     - A write of ``GROUP_EN`` no longer holds the group. Bursts accepted
       before a disable are checked as enabled, and the group's hold follows
       its last one. Patched in Metal1 to Metal5 on four spare tie cells.
     - ``commands``: every group disabled and enabled at every cycle offset
       of a burst in flight, which fails on release 1.2's RTL;
       ``signoff/leveler_patch.toml`` for the patched layout.

Review of the clock distribution (release 1.4)
----------------------------------------------

The clocking section of the specification (Clocks and resets), with the tree
of ``clk`` built by script, was read against the requirements by a reader who
had no part in it and was given only the two documents. The section as read
hung the SRAM clocks on the tree by a search up their branch and gave no
stage delay. The rows give the fault as found, the fix in the section and
flow as built, and the cover. Figures of the build are in the run record
Clock tree and hold repair, section Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Pins clocked early on purpose (status flops on the root buffer, the
       fail log's summary gates, the SRAMs) break the spread of 0.25 ns over
       all registers and the skew of 0.15 ns between joined registers, and
       the section does not say how they count.
     - serious
     - The section names them and their points; the figures over all
       registers leave them out and list them apart, as before. The
       summary gates' advance falls from 0.5 to 0.25 ns at slow, which
       took fewer hold cells in the trials. The status
       flops stay on the root buffer: a trial with them in the tree gave a
       larger spread and a fast hold of +0.055 ns in the flow.
     - ``make clock_tree`` (early pins listed apart, skew between joined
       registers without them); the targets stay open where missed
       (``README.rst``, targets).
   * - An SRAM clock about 1.0 ns early cannot stay behind its own gate if
       the gate is a local gate near the SRAM; a pin moved onto a gate's
       output slows every register behind that gate.
     - serious
     - Every SRAM clock pin is a direct load of a first gate (a group's
       gate or the fail log's unit gate), six stages above the registers
       behind it, so the advance stays behind the same gate. The search up
       the branch now stops at the buffer beside a gate and never loads a
       gate's output. An own copy of the gate for each SRAM pair, on the
       tap or on the hub, was built and gave 940 to 998 hold cells against
       398 (run record), so it was not kept.
     - The tree stage's log names each SRAM pin's new net and advance;
       sign-off's ``slack`` (hold at fast on the SRAM inputs in every mode).
   * - The SRAM advance costs setup on every SRAM input (address, enables,
       BIST port) in ``func`` and ``bist``, and brings read data 0.4 ns
       earlier at fast into registers with no logic between.
     - minor
     - Kept: the inputs have about 5 ns of setup to spare at slow, and the
       reads gain the time, which the old worst path (a log SRAM's read into
       the BIST's word register) needed.
     - Sign-off's ``slack``, setup at slow in ``func`` and ``bist`` and hold
       at fast.
   * - Stand-in buffers do not track the gates they stand for, and sizing
       aims at the slow corner only, so branches with a stand-in drift
       apart from gated ones at fast.
     - serious
     - Measured on the routed trial: registers behind one stand-in arrive
       within 11 ps of those behind two gates at slow; the ungated
       registers (two stand-ins, 49 of them) about 0.18 ns early. A clock
       gate with its enable tied high as the stand-in was not built: the
       gating share would count its registers as gated. The spread at fast
       stays a miss.
     - ``make clock_tree`` at slow and fast; run record, Release 1.4.
   * - ``CLOCK_STAGE_DELAY`` has no value, and ten stages at 0.25 ns leave
       40 ps below the 3.0 ns latency aim.
     - minor
     - Set to 0.175 ns on placement estimates, between 0.15 and 0.2 ns
       tried. The routed stages come out at 0.12 to 0.38 ns, and the mean
       latency from the port at about 2.6 ns.
     - ``make clock_tree`` on sign-off's parasitics.
   * - Clock path not shared between regions takes 5% OCV on about 1.6 ns at
       slow and 0.64 ns at fast, and k-means regions can split a unit.
     - minor
     - Left as built; sign-off removes the common path's pessimism, and
       hold is repaired on the routed wires at the margin that the timer
       correlation derives.
     - Sign-off's ``slack``; ``make hold_cells`` by branch pair.
   * - The gate copies are claimed equal, not shown, and the project's
       equivalence check ran on the placed netlist, before the tree.
     - minor
     - The project's equivalence check takes the routed DEF
       (``EQUIV_DEF``). On trial layout ``x2`` it ended undecided after
       881 s (no relation found between the registers). Sign-off's
       ``equiv`` and ``rtl`` checks compare the netlist written from the
       routed DEF, which holds the 18 copies, with the synthesized netlist
       and with the RTL. On release 1.4 both passed with the clock and
       edge of every register proved, and clock gates are proved as
       enables (run record Clock tree and hold repair).
     - Sign-off's ``equiv`` and ``rtl`` (run ``release14``); ``make
       equivalence EQUIV_DEF=build/flow/6_final.def`` (undecided on the
       trial, listed as a miss).
   * - The strobes' test clock muxes as plain clock pins leave the strobe
       flops later in shift by the mux and the strobe tree.
     - minor
     - Kept: the chains change clock through lockup latches, and shift hold
       is repaired on the routed wires.
     - Sign-off's ``slack`` in ``shift``; ``scan_shift``.
   * - The ring clock mux's point depends on the ring tree, which the tree
       builder makes, and may land behind a gate.
     - minor
     - The ring tree is built first in the same step, and the point is
       chosen among buffers on the path from the root to the registers
       (any buffer, gated or not, as before).
     - Sign-off's ``slack`` in ``shift``; ``make hold_cells`` (ring class).
   * - The tap's fan-out and the early pins' loads are not counted against
       the fanout limit of 8.
     - minor
     - Each region's first slots are at most seven (four group gate copies,
       two unit gate copies, one stand-in), and an early pin moves only
       onto a net with room.
     - Sign-off's ``electrical`` (fanout, slew, capacitance).
   * - Tree cells at computed centres can land in the notch or on an SRAM.
     - minor
     - Legalized by the detailed placer; no row lies in the notch or under
       an SRAM.
     - ``make check_floorplan``; sign-off's ``placement``.
   * - Early first gates shorten their enables' setup by the latency below
       them.
     - minor
     - No change; the clock gates' enable paths are timed.
     - Sign-off's ``slack`` (gating checks at slow).
   * - Buffers are sized on placement estimates with no re-balance after
       routing, and the flow's repairs may resize tree cells.
     - minor
     - Repairs leave clock nets alone; the routed figures are measured.
     - ``make clock_tree`` on sign-off's parasitics, before and after.
   * - Clock power and the gating share are not estimated.
     - note
     - The tree has fewer levels and smaller cells than the tree builder's.
     - ``make power_reports``; ``make gating_share``.

Review of the balanced clock tree (release 1.5)
-----------------------------------------------

The clocking section with the slew-target sizing, the upper groups' span,
the tap trims and the balancing stage on the routed wires was read against
the requirements by a reader who had no part in it and was given only the
two documents. The rows give the fault as found, the fix in the section and
flow as built, and the cover.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The balancing stage gives every clock pin the median as its aim, so
       it would delay the summary gates and the SRAM clocks out of their
       advance, balance the ring mux input and count the status flops and
       gate pins in its spread.
     - serious
     - The stage balances register clock pins alone. The SRAM clocks and
       the summary gates are left out of its aims and hung again at their
       advance after each round, the status flops stay on the root buffer
       and the ring mux keeps its point. The section says so.
     - ``make clock_tree`` (early pins listed apart); ``make hold_cells``
       (SRAM input class).
   * - BIST mode never clocks the SRAMs, since the group gates' enables
       name only bursts, PRBS steps and ring accesses.
     - serious
     - Not a fault: the group gates' and the fail log's enables hold
       ``bist_mode``. The Clock gating section now says so.
     - The bench's ``bist`` and ``bist_fault`` cases in sign-off's
       ``bench``.
   * - Trimming every tap up to the latest moves the tree above the aim,
       and later rounds ratchet the trims upward.
     - minor
     - The tap aim is the latest tap of the first round, and the registers'
       aims are taken once the taps are trimmed; both stay for the later
       rounds.
     - The balancing stage's log (tap arrivals and aims by round).
   * - The stop rule keeps a round that made the slow spread worse, and
       ignores the fast corner.
     - minor
     - The rounds are judged by the slow spread plus 1.67 times the fast
       one, and a round that does not improve that figure is taken back
       and routed again before the stage ends.
     - The balancing stage's log; ``make clock_tree`` on sign-off's
       parasitics.
   * - The skew of 0.15 ns between joined registers is not in the section,
       and two registers inside the spread can be 0.24 ns apart.
     - minor
     - The aim is stated and measured over every joined pair; the stage
       itself aims at the spread only.
     - ``make clock_tree`` (largest joined skew, setup at slow and hold at
       fast).
   * - Slew is unchecked at a trimmed tap and at the cells put ahead of
       taps and branches.
     - minor
     - Every resized tap and cell keeps its loads within 0.2 ns at slow, an
       early pin moves only where its slew stays within it and never onto a
       delay cell's output, and a cell put ahead drives one clock input
       beside it, and a cell whose loads already see more takes a larger
       size. A first build with 0.25 ns failed sign-off's clock slew (52
       register pins over 150 ps at typical) and the slew at a log SRAM's
       clock (0.71 ns), which the tree stage had hung on a stand-in
       ``sg13g2_buf_1`` that the balance left as it was.
     - Sign-off's ``electrical`` (slew).
   * - The SRAM advance of about 0.4 ns at fast leaves about 0.02 ns of
       their 0.33 ns hold need, so inputs from other branches need cells.
     - minor
     - No change; the hold repair pads them, and their count is recorded.
     - ``make hold_cells`` (SRAM input class); sign-off's ``slack``.
   * - The status flops' advance on the root costs setup into them and hold
       padding in shift.
     - note
     - Kept: the status outputs' pin timing needs it, as before.
     - Sign-off's ``slack`` and port budgets; ``make port_timing``.
   * - In scan shift the strobe, ring and status flops sit apart from the
       core's arrival, and the ring mux point is chosen before balancing.
     - minor
     - Chains change clock through lockup latches, and shift hold is
       repaired on the routed wires after balancing.
     - Sign-off's ``slack`` in ``shift``; ``make hold_cells`` (routed
       repair, shift).

The aims that the candidate of release 1.5 (sign-off run ``candidate15``)
misses stay open with their best figure and what limits them:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - aim
     - best figure
     - limit
   * - Spread at fast at most 0.15 ns; joined skew at most 0.15 ns
     - 0.172 ns and 0.154 ns in ``candidate15``; 0.146 and 0.125 ns on
       the flow's extraction in trial ``h``
     - The balance's extraction still reads the trunk a little early at
       fast, and the balance aims at the spread, not at joined pairs.
   * - Taps within 30 ps of each other at slow
     - 97 ps in ``candidate15`` (194 ps in release 1.4)
     - The taps are trimmed in the first round on the stage's extraction;
       the later rounds' resizing below them changes their load, and the
       stage's extraction still reads the longest arm (tap 5) early.
   * - Hold cells at most 585
     - 844 in release 1.4; 1,012 to 1,089 with the balanced tree
     - The SRAM inputs and the ring's registers took more in every
       balanced trial, for a cause not found (record Clock tree and hold
       repair, section Release 1.5).
   * - Clock network power at most 5.2 mW, full load at most 23.3 mW
     - 6.137 and 24.534 mW in release 1.4; 6.19 and 24.60 mW in
       ``candidate15``
     - The tree of ``clk``'s own cells and wires would have to fall by a
       quarter; the pins, gates and strobe delay lines stay in any tree.
   * - Estimates within 50 ps of the routed arrival
     - -0.132 ns, correlation 0.990
     - The trunk's vias, which the estimates do not price.
   * - Setup in ``shift`` at least +4.383 ns
     - +4.383 ns in release 1.4; +4.346 ns in ``candidate15``
     - The DQ lines' 40 ns bound, set by the delay lines' placement.

Review of the derivative with a 2,048-entry log
-----------------------------------------------

Three faults were found in the plan of the derivative before it was built,
from the kit's SRAM views and a recomputation of the log read's timing and
of the outline. The rows give the fault as found, the fix in the
specification, and the cover.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - With the log SRAMs enabled through both cycles of the two-cycle read,
       the second edge starts another read whose data is due one cycle
       later, about 9.5 ns at slow with OCV, and the multicycle hides that
       path. On a ring read of ``0x1000`` the register takes the second
       read's word at the third edge with about 0.2 ns left for wire, skew
       and setup, while sign-off shows 10 ns of slack.
     - serious
     - The SRAMs are enabled for the read's edge alone with the address
       held, no log SRAM access is made at the next edge (a log write due
       then waits one cycle), and the register loads two edges after the
       read. The multicycle's reason states the rule (specification,
       section Log read in two cycles).
     - The bench assertion keyed on the read latency, in every run of the
       derivative in the project's own bench (``make bench
       CONFIG=leveler_log2k``), seen to fail on RTL that keeps the enables
       high for both cycles (``make test_log_read``). The run
       ``log2k_read``, which meets ring reads with log writes at each edge
       of the read. Sign-off's timing of the derivative (run ``release20``),
       with the multicycle of ``constraints/log2k.sdc`` on the log SRAMs'
       path to their output registers alone.
   * - One constraint set and one bench cannot serve the base's one-cycle
       read and the derivative's two-cycle read. The base's ring read loads
       at the second edge, so a shared two-cycle assertion fails it, and a
       shared multicycle would time the base's real 10 ns path against
       20 ns.
     - serious
     - The read latency follows from the depth parameter, the multicycle
       stands in a constraint file of the derivative's own, and the
       assertion is keyed on the read latency (specification, section Depth
       parameter).
     - The bench runs of both configurations. Sign-off's timing of the base
       (``signoff/leveler.toml``), whose constraint files carry no
       multicycle on that path. The equivalence checker on the base's
       synthesized netlist before and after the depth parameter (run record
       Base logic across the log depth parameter).
   * - The derivative's outline did not follow from the plan's own early
       estimates. With 0.7 mm2 of cells and a ring margin of 0.45 mm the die
       comes near 7.2 mm2, not the 8.75 mm2 stated.
     - minor
     - The figures start from release 1.4 as measured (an L of 3.565 mm2 at
       52%, with the pad ring and seal adding about 720 x 726 um), and the
       outline is derived again from the derivative's first synthesis
       (specification, section Floorplan and outline).
     - The floorplan check of the L's utilization (``make check_floorplan
       CONFIG=leveler_log2k``) on the derivative's layout, and the outline's
       derivation in run record Derivative leveler_log2k.

Findings after release 2.0
--------------------------

Four faults were found against the specification after release 2.0, two in
the RTL, one in the delay cell's simulation model and one in the way the
top-layer stand-in check was run. Both configurations were laid out again
with the fixes (release 2.1, run record Checker start, seed choice and the
top-layer stand-in).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A strobe pulse whose delayed falling edge reaches ``clk`` one cycle
       before the preamble's: the sequencer counts the preamble's entry, the
       checker took the burst's first entry one cycle later and discarded
       it, and every later burst of the run was checked on the wrong beats.
     - serious
     - The sequencer passes the index of the count's first entry with
       ``frame_open``, and an entry at that index readable in that cycle
       waits one cycle (specification, section Checking).
     - The run ``early_pulse`` (strobe kind 4) in the extra bench of both
       configurations, failing on the RTL before the fix.
   * - A seed write in the cycle of a burst's toggle marked the burst after
       the checker had copied its flag, so no burst used the seed; a second
       write between the toggle and the first beat gave its value to two
       bursts.
     - serious
     - The flag includes a write in the window event's cycle, and the value
       is taken in that cycle (specification, section Expected data).
     - The run ``seed_race`` in the extra bench of both configurations,
       failing on the RTL before the fix.
   * - The delay cell model's time in picoseconds wrapped at 2^31 ps, so a
       simulation stopped after 2.147 ms.
     - moderate
     - The time is converted to 64 bits.
     - The delay model's case ``late`` in ``make delay_model``.
   * - The top-layer stand-in check ran on a routed DEF only in the patch
       flow, while the pending row excuses the whole routing item.
     - moderate
     - ``make signoff`` runs the wire test on the final DEF of each
       configuration and fails on any signal wire above Metal5.
     - ``make check_routed`` in both release 2.1 sign-off builds, and the
       bad case ``top_wire`` in ``make test_check_floorplan``.

After release 2.1 (run ``release21`` of each configuration), these stand
open, with the best figure and what limits it:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - limit
   * - Hold cells, 844 in release 1.4
     - 1,703 in the base, of which 968 on functional data and 501 on SRAM
       inputs; 1,981 in the derivative, of which 874 on functional data and
       844 on SRAM inputs
     - The advance of an SRAM clock pin is bounded to buffers within 300 um,
       so SRAM inputs that their branch cannot advance take delay cells;
       the cause of the rise on functional data was not found.
   * - Top-layer routing row
     - 60 pad nets counted on TopMetal2
     - Sign-off counts bond pads as wiring ('tool:' row for both
       configurations); ``make check_routed`` stands in.
