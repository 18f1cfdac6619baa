Clock tree and hold repair
==========================

The layout of commit 124b75f (sign-off run ``base``, the layout first built
from 2d22e4e) clocked its registers 4.38 ns after the clock pad's output at
the slow corner, with 4,552 hold delay cells. Release 1.0 (commit f060ac5,
sign-off run ``release``) clocks them 3.48 ns after it, with 910 hold cells,
and its worst setup at slow rose from +0.421 to +0.928 ns. The spread of the
registers' clock arrivals grew from 0.46 to 0.88 ns at slow, above the
0.25 ns aimed at. Release 1.1 (commit 5fc96f9, run ``release11``), on new
RTL and the same flow, clocks them 3.60 ns after the pad's output with 585
hold cells and a spread of 0.55 ns (section Release 1.1).

Tree by level
-------------

``make clock_tree`` walks the tree of ``clk`` from its pad and splits each
register's clock path into the pad, the buffers between clock gates (by the
number of gates passed), the gates and the wire into the register. Each row
is the mean over all 5,722 registers and SRAMs of the cells on the path and
their delay. Both layouts were timed on sign-off's parasitics of the slow and
the fast corner (``CLOCK_TREE_SPEF`` set to the runs' ``parasitics``
files). The status flops, clocked from the root buffer for their pins, are
left out.

==========================  ==============  ===========  ===========  ==============  ===========  ===========
level                       before, cells   slow (ns)    fast (ns)    after, cells    slow (ns)    fast (ns)
==========================  ==============  ===========  ===========  ==============  ===========  ===========
pad (port to pad output)    1               0.445        0.142        1               0.457        0.146
buffers ahead of any gate   11.84           2.578        0.925        6.71            1.934        0.704
unit gate                   0.10            0.021        0.008        0.10            0.030        0.011
group gate                  0.71            0.143        0.054        0.71            0.205        0.078
buffers after one gate      4.99            0.869        0.315        2.77            0.624        0.235
local gate                  0.89            0.194        0.073        0.89            0.251        0.096
buffers after two gates     2.88            0.572        0.208        1.92            0.410        0.150
mean latency from the port                  4.826        1.727                        3.937        1.433
least to largest                            4.667-5.122  1.651-1.849                  3.575-4.457  1.294-1.734
spread                                      0.455        0.199                        0.882        0.440
tree buffers                2,625                                     1,729
==========================  ==============  ===========  ===========  ==============  ===========  ===========

The latency and spread leave out the ten SRAMs and the fail log's summary
registers, which the new tree clocks early on purpose (below). On the old
layout, where they were not early, they arrived between 4.693 and 5.242 ns,
so its spread over every register was 0.575 ns. The ring's registers are on
the ring clock's own tree and are not counted.

Cause
-----

Two thirds of the old latency lay ahead of the first clock gate, in a tree
of twelve levels that wandered over the die. The placer had put each clock
gate next to its enable logic, up to 1 mm from the registers it clocks
(group 0's tracker update gate stood at (1689, 1879) um and its registers
between x = 700 and 900 um), so the tree below each gate spanned a large
area, and the tree builder then padded every other branch to match the
deepest one. Its slew aim of 0.09 ns at the registers, taken from the
libraries, kept each buffer's reach short.

Most hold cells were repairs of that tree's skew and its 5% derate on long
unshared branches:

=====================  ==========  =========
hold cells at          before      after
=====================  ==========  =========
scan inputs            2,400       78
SRAM inputs            1,239       446
fail log summaries     373         0
ring registers         131         63
sequencer              22          27
other registers        387         296
total                  4,552       910
=====================  ==========  =========

- The scan chains were stitched by location across the whole die, so
  neighbours in a chain sat on different gated branches 0.3 to 0.5 ns apart.
- The SRAMs need about 0.33 ns of hold on their inputs at the fast corner,
  against about 0.1 ns for a flop, on a branch as late as their write
  registers'.
- The fail log's summary registers copy the checkers' registers with no
  logic between them, from a branch two gates deep that arrived about 0.3 ns
  ahead of theirs.
- In scan shift the ring's registers take ``clk`` through the test clock mux
  from an early point of the tree and capture from the core's registers
  straight, so they ran about 3 ns ahead and shift repair took 734 cells for
  48 ends.

Fix
---

Commits 4b88efa to f060ac5, in ``flow/scan.tcl`` and ``flow/cts.tcl``:

- Each clock gate moves to the median of the pins that it drives, the lowest
  gates first, and may be copied by the tree builder.
- The tree aims at 0.2 ns of slew at the registers at slow
  (``CTS_MAX_SLEW``), takes ``sg13g2_buf_16`` as well, and keeps its skew
  bound at 0.3 ns (``CTS_MAX_SKEW``).
- The scan chains follow one gate's branch at a time, 173 changes of branch
  in 7,325 flops.
- Each SRAM clock pin and each summary gate's clock moves up its branch,
  behind the same gate, to the buffer about 0.5 ns (``CLOCK_ADVANCE``) ahead
  of its own arrival at slow. The SRAMs' read paths gain that time: the old
  worst path, from a log SRAM to the BIST's word register, had +0.421 ns,
  and the new worst, from a state SRAM to the same register, has +0.928 ns.
- The ring mux takes ``clk`` from the buffer whose arrival plus the ring's
  tree comes closest to the core registers' mean.
- No moved pin may push a net past the fanout limit of 8, which a first try
  did (sign-off's electrical check failed on two clock nets with 11 loads).

The command capture flops were also tried on the root buffer, as the status
flops are. Their inputs' hold then needed no delay cell, but the hold moved
to the queue entries behind them, which took 91 cells against 22 at the
inputs, so they stay on the tree.

Hold cells by stage and mode, from the layout tool's repair reports
(``RSZ-0032``):

=====================================  ==========  =========
stage                                  before      after
=====================================  ==========  =========
clock tree (func, scan enable free)    2,198       461
global route (func, scan enable free)  1,620       378
routed, shift mode                     734         71
=====================================  ==========  =========

Why the latency is not halved
-----------------------------

Half the old latency would be about 2.2 ns from the pad's output at slow. The
new tree still spends 1.93 ns in 6.7 buffer levels ahead of the first gate,
about 0.29 ns a level, to carry the clock from the pad at the top edge over
up to 3 mm of wire to the far corners of the L, and 1.52 ns in the gates and
the trees below them, where the RTL's two levels of gating fix the depth.
Reaching 2.2 ns would take about four levels ahead of the gates and one below
each. Of the tree builder's settings tried at the clock tree stage on the
same placement (slew aims of 0.09 to 0.35 ns, skew bounds of 0.15 to 0.5 ns,
gate copies, buffer distances of 500 and 600 um), none gave a latency below
about 3.3 ns from the clock port in the builder's own report.

The spread grew because the tree builder balances the 164 gated branches
coarsely. A skew bound of 0.15 ns in place of 0.3 ns (the same layout up to
placement, judged at the clock tree stage) gave a larger spread (0.77
against 0.65 ns at that stage), a later tree (4.20 against 4.03 ns) and 701
hold cells against 461, and a repair round of the standing tree changed
nothing. The spread is a miss against the 0.25 ns aim. It costs no check:
setup and hold pass in every mode, and sign-off's clocks check holds the
port registers within its bounds.

Where the spread comes from
---------------------------

The tree builder balances the tree on its own estimate of the placed wires,
and the spread grows when the wires are routed. On release 1.0, each
register's arrival at the tree stage (``estimate_parasitics -placement`` on
``4_cts.odb``) against its arrival on sign-off's slow parasitics correlates
at only 0.31, with a mean shift of -91 ps and a standard deviation of
135 ps. Most of the late end is one branch: group 0's checker registers
behind its running gate (``beat_data``, ``expected``), whose 24 ``beat_data``
registers stand between x = 724 and 1596 um, take a buffer after the gate
that drives 2,220 um of wire and one more that drives 994 um, and arrive
0.41 to 0.44 ns later on routed wires than the estimate said (4.43 against
4.00 ns). The root's long nets come out faster than estimated (the pad to
the first gate in 2.20 against 2.30 ns), and the nets below the gates
slower.

Tried on release 1.0's placement, each judged after detailed routing with
the flow's extraction (spread over the same registers, least to largest,
and 5th to 95th percentile):

========================================================  ===============  ============
tree                                                      spread (ns)      5 to 95 (ns)
========================================================  ===============  ============
as built (reference run)                                  0.764            0.408
non-default rule on 755 clock nets in place of 53         0.764            0.408
every clock net held to Metal4 and Metal5                 0.776            0.381
the routed tree evened out by the tool's repair round     undone           undone
========================================================  ===============  ============

The builder gave the same tree with the wider rule (``-apply_ndr full``),
and the routed arrivals came out the same to the picosecond, so the rule
changed no wire that the extraction sees. The layers moved the middle of the
spread by 27 ps and its ends not at all, and the
tool's repair round on the routed tree lost setup slack and was undone by
the tool itself. A skew bound of 0.4 ns in place of 0.3 ns built the same
tree (``CTS-0925``: no skew on purpose).

Skew between joined registers
-----------------------------

The spread above is over all 5,402 registers of the tree, most of which no
path joins. ``make clock_tree`` now also takes, for the worst setup path
into each register at slow and the worst hold path at fast, the capturing
register's clock arrival less the launching one's (clock gates, SRAMs and
the registers clocked early on purpose left out). On release 1.0 with
sign-off's parasitics:

=================  ======  =======  ============  =======  ===========  ====================
paths              pairs   median   95th pct.     largest  within       largest, paths with
                                                           0.25 ns      under 2 ns of slack
=================  ======  =======  ============  =======  ===========  ====================
setup, slow        11,801  0.013    0.214         0.526    96.0%        0.418
hold, fast         11,045  0.003    0.080         0.296    99.8%        0.296
=================  ======  =======  ============  =======  ===========  ====================

The largest setup skews are between the tracker's threshold and window
registers, with 8.8 ns of slack, and from group 0's late ``beat_data``
registers into the center bytes, with 5.9 ns.

Release 1.1
-----------

Release 1.1 (commit 5fc96f9, sign-off run ``release11``) builds the same
flow on the new sequencer RTL, so placement and tree are new. On sign-off's
parasitics (``make clock_tree`` with ``CLOCK_TREE_SPEF`` on the run's
``parasitics`` files):

==================================  ============  ============
figure, slow corner                 release 1.0   release 1.1
==================================  ============  ============
mean latency from the clock port    3.937 ns      4.057 ns
least to largest                    3.575-4.457   3.772-4.324
spread                              0.882 ns      0.552 ns
spread at fast                      0.440 ns      0.207 ns
tree buffers                        1,729         1,708
hold cells (tree, route, shift)     461, 378, 71  351, 146, 88
==================================  ============  ============

=================  ========================  ========================  ================  ================
paths              median, 95th pct. (ns)    largest (ns)              within 0.25 ns    largest, under 2 ns of slack
=================  ========================  ========================  ================  ================
setup, slow, 1.0   0.013, 0.214              0.526                     96.0%             0.418
setup, slow, 1.1   0.015, 0.254              0.359                     94.6%             0.325
hold, fast, 1.0    0.003, 0.080              0.296                     99.8%             0.296
hold, fast, 1.1    0.003, 0.084              0.145                     100.0%            0.145
=================  ========================  ========================  ================  ================

The spread fell by 0.33 ns and the largest skew between joined registers by
0.17 ns, and the latency rose by 0.12 ns. The flow's settings did not
change, so this is the new placement's tree, not a cure: the largest
remaining skews are from the sequencer's ``frame_open`` pulse into group 0's
checker (-0.359 ns with 6.1 ns of slack) and from the reset synchronizer
into the tag counter (+0.347 ns, 6.0 ns of slack). The aim of about 0.25 ns
is still missed by the spread over all registers (0.552 ns) and by the
largest setup skew between joined registers (0.359 ns), and met for hold at
fast and for 94.6% of the joined pairs at slow.

Sign-off
--------

Sign-off's worst slack by mode and corner, runs ``base`` (before) and
``release`` (after, ``signoff run signoff/leveler.toml -j 8 --record`` in a
fresh clone at f060ac5):

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup before    setup after     hold before     hold after
=====  ======  ==============  ==============  ==============  ==============
func   slow    +0.421          +0.928          +0.320          +0.257
func   typ     +2.945          +3.034          +0.194          +0.157
func   fast    +3.724          +3.745          +0.092          +0.078
shift  slow    +5.411          +5.489          +0.321          +0.255
shift  typ     +14.025         +14.468         +0.194          +0.157
shift  fast    +15.951         +16.218         +0.092          +0.078
bist   slow    +0.421          +0.928          +0.320          +0.257
bist   typ     +3.107          +3.217          +0.194          +0.157
bist   fast    +3.839          +3.868          +0.092          +0.078
=====  ======  ==============  ==============  ==============  ==============

Sign-off's own clock figures: mean arrival of ``clk`` at the registers from
its pad 4.567 to 3.698 ns at slow and 1.827 to 1.509 ns at fast, port skew
0.226 to 0.240 ns, largest clock-pin slew at typical 60 to 122 ps (limit
150), clock network power at full load 8.59 to 6.32 mW, total 27.30 to
25.56 mW. The worst fast hold fell by 14 ps and stays positive in every
mode.

::

  PASS  clocks       21 of 21 items passed, 346 s
  PASS  slack        57 of 57 items passed, 176 s
  PASS  electrical   28 of 28 items passed, 172 s
  OPEN  routing      5 of 6 items passed, 508 s
  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Not run: a tree with the RTL's gates flattened, which the RTL freeze rules
out, and any useful-skew repair beyond the SRAM and summary pins.
