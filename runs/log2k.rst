Derivative leveler_log2k
========================

``leveler_log2k`` is the base chip with a 2,048-entry log in two
``RM_IHPSG13_1P_2048x64_c2_bm_bist``, a two-cycle log read and a die of its
own (specification section Derivative with a 2,048-entry log). It is built
with ``CONFIG=leveler_log2k`` in ``build/leveler_log2k`` and signed off with
``signoff/leveler_log2k.toml``.

Count at the first synthesis
----------------------------

The first synthesis of the derivative (``make synth CONFIG=leveler_log2k``,
RTL of commit 80211e0 with its design file's defines and both constraint
files) gave 39,380 cells, 7,336 of them registers, with 0.28 ns to spare on
synthesis's own estimate. The RTL changes after it (the BIST's held address,
the read wait's reset) give 39,323 cells and the same 7,336 registers.

The outline follows from that count as the fit derives it:

=====================================  ====================  ====================
figure                                 release 1.4           ``leveler_log2k``
=====================================  ====================  ====================
standard cells, with 22% growth        0.921 mm2             0.921 mm2
SRAMs                                  0.932 mm2             1.387 mm2
L at 52%                               3.565 mm2             4.445 mm2
core (aspect 1.09)                     2,089.92 x 1,920.24   2,333.28 x 2,143.26
notch (a ninth of the core)            696.96 x 642.60       778.08 x 714.42
die, with 360 um of pad ring and seal  2,810 x 2,646 um      3,054 x 2,870 um
die area                               7.435 mm2             8.765 mm2
=====================================  ====================  ====================

The L's area is the cells and SRAMs over 0.52, the core's box nine eighths
of it at the base's aspect, rounded up to whole sites and rows, and the die
adds 40 um to the pads, the 180 um pad cells, the 70 um bond pads and the
70 um seal ring offset on each side. The standard cell area is the same as
the base's to within 0.1%, so the L grows only by the SRAMs' 0.455 mm2 over
0.52. The outline was frozen at the first full pass: ``CORE_SIZE`` in
``flow/leveler_log2k.mk``, whose fit is equal to the unfrozen one, and the
die's area as a goal of the derivative's sign-off (at most 8,765,000 um2).

Floorplan
---------

A 627 um log SRAM does not fit the base's stack of two in the top leg beside
the left groups' columns: stacked there, the two would reach down to 797 um
and stand between group 0's columns and its logic. The fit script places
the stack beside the notch instead (``LOG_STACK notch``), both SRAMs with
their pins down, the upper one's wires leaving the 83 um channel at both
ends. Group 3's columns, which would meet the lower SRAM, move to its right
(x 1,565 um in the core, still above group 3's pads). No horizontal row of
macros stands between a capture band and its group's logic, and the fail
log's cells take the space below the lower SRAM, between groups 2 and 3.

The first pass showed one fault of this plan: the stack's top edge took the
place below the clock and status pads, so the root buffer and the status
flops were legalized away from their pads (one into the channel between the
SRAMs). The stack now stands 40 um lower (``LOG_TOP_GAP``), and those cells
stand in the rows above it.

On the first pass the placement read +0.127 ns of setup at slow in the
flow's own timing (release 1.4's placement: +0.024 ns) and global routing
ended with 219 gcell edges over their adjusted capacity and none over their
real capacity (release 1.5's candidate: 128). With the gap and the RTL of the
release, placement reads +1.662 ns.

First full pass
---------------

The first pass (commit 26b1c51: the flow of that tree on the RTL of
80211e0) ran from synthesis to the filled GDS, and sign-off run ``first2k``
judged it. Its placement was the one before the top gap. The failures, by
class, with cause and fix:

=========================  ===========================================  ==============================================
class                      cause                                        fix
=========================  ===========================================  ==============================================
placement stopped          repair in the larger die put an inverter     the status flops move below their pads with
                           pair between a status flop and its pad       the cells between (flow/place.tcl)
balance stopped            two touching nets left by the router; the    the balance's first extraction keeps its
                           kit-rule extraction refused them             result, as the route stage's does; the ECO
                                                                        stage clears the markers
hold, every mode, slow     log SRAM 0's data inputs need 1.05 ns of     a second hold round on the routed wires where
(-0.543 ns, 6 endpoints)   hold at slow, its clock could be advanced    the first leaves hold below the margin
                           0.12 ns, and the repair's estimates left     (flow/eco.tcl); on that layout: +0.101 ns
                           them 0.56 ns short once routed
electrical, slew           log SRAM 0's clock pin hung on a buf_1 in    an advanced clock pin hangs only on a buffer
(1.658 ns at slow)         the channel, on the far side of its macro    within 300 um (``CLOCK_ADVANCE_REACH``)
clocks, slew               status flop 2 legalized into the channel,    40 um of rows above the stack
(330 ps at typical)        far from the root buffer; on the root's net  (``LOG_TOP_GAP``), and the status flops on a
                           it still read 0.23 ns at slow                buffer of their own beside the root
                                                                        (``CLOCK_CELL_STATUS``)
=========================  ===========================================  ==============================================

Excerpts of ``first2k``::

  FAIL  electrical   19 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_fail_log.u_log0.u_macro/A_CLK 1.658 ns (at most 0.5952)
  FAIL  slack        48 of 57 items passed
        fail hold/func/slow_1p08V_125C: -0.54316 ns (at least 0), u_core.u_fail_log.entry_q[49]$_DFF_P_/Q to u_core.u_fail_log.u_log0.u_macro/A_DIN[49]; 6 of 16109 endpoints miss, by 1.604 ns in all
  FAIL  clocks       18 of 21 items passed
        fail slew/func/typ_1p20V_25C: 329.52 ps (at most 150), u_core.u_status.level[2]$_DFFE_PN0P_/CLK; 1 of 7346 pins over

The log read's multicycle held: setup at slow was +0.808 ns in the flow's
own timing with the 2048x64's 8.99 ns access on a 20 ns path, and
``exceptions`` lists it among the multicycle paths that the bench's
assertion covers.

Release build
-------------

The fixes above went into commits 250847d to 6270a6b. Two clone builds
(250847d and c18c413) were stopped before sign-off when the working build
showed the clock slew faults above. A clone build at a4d9dc6 (run
``candidate20``) passed electrical, slack and clocks and
failed ``mutants`` and ``rtl``, which could not read the RTL: sign-off takes
its macro boxes from the macro names that stand in the RTL, and the log
wrapper then named its macro only through a define. The wrapper now names
both macros in its code (6270a6b), which synthesizes to the same netlist;
that clone's DEF and netlist are equal to the byte to the release build's.

The release build, commit 6270a6b in a fresh clone (run ``release20``),
took these figures from the flow's own timing at slow for setup and fast
for hold:

==================  ==========  =========  ==========  =========  ====================  =====
stage               WNS (ns)    TNS (ns)   hold (ns)   overflow   cells                 DRC
==================  ==========  =========  ==========  =========  ====================  =====
placed              +1.662      0.000      -           -          2,317,537 um2 (46%)   -
routed              +1.786      0.000      -1.328      171 edges  -                     0
final (ECO, GDS)    +1.761      0.000      +0.124      -          2,367,397 um2 (47%)   0
==================  ==========  =========  ==========  =========  ====================  =====

The log SRAMs' clock pins are not advanced in the derivative (no buffer of
their branch stands within 300 um of them), so their inputs' hold, 1.05 ns at
slow, is met by delay cells: the ECO's first hold round left +0.124 ns and
the second round was not needed. That costs hold cells (below).

Excerpts of ``release20``::

  PASS  electrical   28 of 28 items passed
  PASS  slack        57 of 57 items passed
        setup/func/slow_1p08V_125C: 1.8319 ns (at least 0), u_core.u_ring.request_frame[40]$_DFF_P_/Q to u_core.u_ring.answer[7]$_DFF_P_/D
        setup/shift/slow_1p08V_125C: 3.4747 ns (at least 0), dq1[7] to u_core.group[1].u_fifo.slot[3].data[45]$_DFF_P_/D
        hold/func/fast_1p32V_m40C: 0.066296 ns (at least 0), u_core.group[1].u_tracker.read_position[1]$_DFFE_PP_/Q to u_core.group[1].u_tracker.slot[2].position_q[1]$_DFF_P_/D
  PASS  clocks       21 of 21 items passed
  OPEN  routing      5 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          25 of 25 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF OPEN leveler_log2k (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.4
-------------------

Figures on sign-off's parasitics, each from its own release build:

=========================================  ============================  ============================
figure                                     release 1.4 (881d68b)         release 2.0 (6270a6b)
=========================================  ============================  ============================
die (um)                                   2,810 x 2,646                 3,054 x 2,870
core (um)                                  2,089.92 x 1,920.24           2,333.28 x 2,143.26
cells synthesized / placed with fill       39,359 / 50,491               39,299 / 51,385
setup func / shift / bist, slow            +0.853 / +4.383 / +0.853 ns   +1.832 / +3.475 / +1.832 ns
hold func / shift / bist, fast             +0.053 / +0.053 / +0.053 ns   +0.066 / +0.066 / +0.066 ns
hold cells: tree, global route, routed,    6, 10, 817, 11 (844)          20, 14, 1,732, 68 (1,834)
shift repair (total)
tree cells of ``clk``                      1,459                         1,724
spread, slow / fast                        0.610 / 0.305 ns              0.384 / 0.251 ns
clock network power, full load             6.137 mW                      6.102 mW
total power, full load                     24.53 mW                      24.31 mW
static IR drop at 1.25 x load, VDD / VSS   0.334% / 0.244%               0.367% / 0.256%
wire length                                -                             5.00 m
=========================================  ============================  ============================

The derivative's shift setup is lower because its DQ inputs' paths under
their 40 ns bound run longer in the larger die (+3.475 ns, the worst in
``shift``). Its hold cells
are more than twice release 1.4's: 786 stand on SRAM inputs, most of them on
the log SRAMs, whose clocks are not advanced, and 814 on functional data
paths. The log SRAMs' own power is counted among the macros (2.41 mW).

Open
----

- The top-layer routing row stays open as a 'tool:' row, as for the base.
- Hold cells (1,834) are above release 1.4's 844. Advancing the log SRAMs'
  clocks from a buffer near their pins would save most of the SRAM input
  cells; it was not tried for time.
- The ring's clock tree spread stays at about 0.9 ns after balancing in this
  die (0.05 ns on the first pass); it is not a target and costs ring hold
  cells (153).
