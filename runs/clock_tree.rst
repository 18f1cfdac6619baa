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

Hold cells of release 1.2 by cause
----------------------------------

Release 1.2 (commit 8b5478a, run ``release12``) holds 1,713 hold cells
against release 1.1's 585 (351 at the tree, 146 at global route, 88 in the
routed repair), on the same RTL. Three flow changes came between them: the
spare cells after global placement (457727b), ``sg13g2_dlygate4sd2_1``
barred from repair (1618005) and the routed repair's shift-mode margin
raised from 0.05 to 0.1 ns (52f39c4).

``make hold_cells`` recognizes a hold cell by the name that the repair gives
it (``holdN``) and assigns it to the stage whose database first holds it:
``4_cts`` against ``3_place``, ``5_route`` against ``4_cts`` and ``5_2_eco``
against ``5_1_eco``. Each stage's count must equal the repair's own count in
that stage's log (``RSZ-0032``), and no hold cell may be missing from a later
database. Each cell's fanout is followed through logic to the register, SRAM
and pad pins that it feeds, and the worst hold path through it is traced on
the final layout (``5_2_eco.odb`` with ``5_2_eco_fast.spef``) in the mode of
its stage. A branch is the first clock gate, clock mux or pad above a clock
pin. The skew of a pair is the capture clock's late latency less the launch
register's early clock arrival, both at the fast corner and before
pessimism removal, so a positive skew takes hold slack.

By stage and endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell that feeds more than one class (28 of them) is counted once, in the
first class of the table's order. No cell feeds a clock gate enable or an
output pad. Every cell has a hold path through it in its own mode.

=============  ==================  =====  ====  ====  ==========  ==========  =====
stage          mode                reset  ring  SRAM  scan input  functional  cells
=============  ==================  =====  ====  ====  ==========  ==========  =====
tree           func, scan_en free  0      9     629   59          100         797
global route   func, scan_en free  1      10    117   19          249         396
routed repair  shift               0      92    194   24          210         520
total                              1      111   940   102         559         1,713
=============  ==================  =====  ====  ====  ==========  ==========  =====

By branch pair
~~~~~~~~~~~~~~

The twelve pairs with the most cells hold 1,261 of the 1,713. Skew is in ns,
as the mean and range over the pair's cells. Names are given without
``u_core``.

============================  ============================  =====  =============  ==========  =======================
launch branch                 capture branch                cells  tree, route,   class       skew
                                                                   routed repair
============================  ============================  =====  =============  ==========  =======================
group 2 tracker write gate    group 2 group gate            232    215, 0, 17     SRAM        +0.025 (-0.077, +0.106)
group 1 tracker write gate    group 1 group gate            215    167, 6, 42     SRAM        +0.026 (-0.093, +0.092)
group 3 tracker write gate    group 3 group gate            209    161, 6, 42     SRAM        -0.058 (-0.076, -0.048)
fail log entry gate           fail log unit gate            189    50, 75, 64     SRAM        +0.045 (+0.012, +0.078)
sequencer retired gate        fail log slot gate            124    38, 0, 86      functional  +0.209 (+0.186, +0.219)
fail log slot gate            fail log entry gate           75     0, 48, 27      functional  +0.129 (+0.114, +0.158)
ring answer gate              ring frame gate               53     0, 0, 53       ring        +0.229 (+0.197, +0.248)
BIST run gate                 fail log unit gate            46     17, 6, 23      SRAM        +0.282 (+0.267, +0.286)
fail log summary 0 gate       fail log entry gate           33     18, 12, 3      functional  +0.406 (+0.402, +0.409)
group 1 checker count gate    group 1 tracker result gate   30     0, 0, 30       functional  +0.186 (+0.180, +0.200)
sequencer tag gate            ring answer gate              28     2, 0, 26       ring        +0.264 (+0.258, +0.269)
group 0 checker next gate     group 0 checker running gate  27     0, 27, 0       functional  +0.266 (+0.262, +0.275)
============================  ============================  =====  =============  ==========  =======================

Runs that separate the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs start from release 1.2's ``3_place.odb`` in a copy of commit
8b5478a with its stamps, run the tree, global route, ECO and routed repair
stages, and then the finish stage for its timing report. Run
``run_dlygate`` takes ``sg13g2_dlygate4sd2_1`` out of ``set_dont_use`` in
``flow/setup.tcl`` and changes nothing else. Run ``run_margin`` sets
``ECO_SHIFT_HOLD_MARGIN=0.05`` on make's command line. Its tree, global
route and ECO databases came out equal to release 1.2's DEF files to the
byte, so four threads in place of eight change nothing there. Setup (slow corner) and hold (fast corner) are
the finish stage's functional-mode report, and shift hold is the routed
repair's own report. Every routed repair ended with no router marker.

============  ====  =====  =============  =====  ==========  =========  ==========
layout        tree  route  routed repair  total  setup (ns)  hold (ns)  shift hold
============  ====  =====  =============  =====  ==========  =========  ==========
release 1.1   351   146    88             585    +0.990      +0.094     not kept
release 1.2   797   396    520            1,713  +1.056      +0.087     +0.087
run_dlygate   729   343    514            1,586  +1.279      +0.130     +0.130
run_margin    797   396    140            1,333  +1.066      +0.027     +0.027
============  ====  =====  =============  =====  ==========  =========  ==========

The run ``run_dlygate`` took 7 minutes and ``run_margin`` 25, most of it in
the router's rounds on one marker among eight nets, which the routed repair
cleared as release 1.2's did.

Causes
~~~~~~

The routed repair's margin of 0.1 ns adds 380 cells, all in that stage (520
against 140): 165 on functional data, 128 on SRAM inputs, 67 on the ring and
20 on scan inputs. At 0.05 ns the layout ends at +0.027 ns of shift hold on
``u_log0`` ``A_DIN[23]``, the pin on which sign-off failed by 14 ps before
52f39c4, and the next endpoint stands at +0.11 ns, so the 380 cells secure
that one pin's extraction gap and raise every other endpoint's margin with
it.

Barring ``sg13g2_dlygate4sd2_1`` adds 127 cells, 68 at the tree, 53 at
global route and 6 in the routed repair. With the cell allowed, the repair
placed 96 of them and 186 fewer ``sg13g2_buf_1`` (tree: 71 and 143 against
none and 272), and most of the saving is on SRAM inputs (125 of the 127).
Each of the middle delay cells took the place of about two buffers.

If the two changes add, they account for 507 cells, and the other 621 of the
rise from release 1.1 (about 378 at the tree, 197 at global route and 46 in
the routed repair) come with the spare-cell layout, whose placement and tree
are new. No run here separates the spare cells from the change of placement
that any new layout brings.

SRAM inputs take 940 of the 1,713 cells and 629 of the tree's 797. The four
pairs from the tracker and fail log write branches into the SRAMs hold 845
cells, with skews within 0.11 ns either way and means from -0.058 to
+0.045 ns, so these cells pay for the SRAMs' own hold need of about 0.33 ns
at the fast corner (section Cause), not for skew. The BIST's writes into the
log SRAMs are the exception, at +0.282 ns. The functional data and ring
pairs among the twelve have 0.13 to 0.41 ns of positive skew. The largest is
from the fail log summaries, whose gates are clocked early on purpose
(``CLOCK_ADVANCE``), into the entry registers. In shift mode the ring's
answer registers launch into its frame registers at +0.229 ns, which only
the routed repair sees: it took 53 cells there at 0.1 ns and 8 at 0.05 ns.

Each run is a copy of 8b5478a (``git archive``) in ``build/run_dlygate`` or
``build/run_margin``, with release 1.2's ``build/flow`` up to ``3_place``
copied from ``make patch``'s ``build/patch/base``. In each copy, then in
this tree:

::

  make -o build/flow/3_place.def eco_repair LAYOUT_THREADS=4
  make -o build/flow/3_place.def eco_repair LAYOUT_THREADS=4 ECO_SHIFT_HOLD_MARGIN=0.05
  make -o build/flow/3_place.def -o build/flow/5_2_eco.def build/flow/6_final.def LAYOUT_THREADS=4
  make hold_cells HOLD_FLOW=build/patch/base/build/flow HOLD_REPORTS=build/release12/reports
  make hold_cells HOLD_FLOW=build/run_dlygate/build/flow
  make hold_cells HOLD_FLOW=build/run_margin/build/flow

The first line is ``run_dlygate``'s, the second ``run_margin``'s, and the
third gives both their finish stage. ``make hold_cells`` takes 6 seconds a
layout.

Not run: both changes reverted together, a layout of 8b5478a without the
spare cells, the class split of release 1.1's layout (its databases are not
kept), and sign-off on either run's layout.

Release 1.4
-----------

Release 1.4 is a new layout of the current RTL with the tree of ``clk`` built by script from the pad
(``flow/clock_trunk.tcl``, specification section Clock tree) and hold
repaired on the routed wires alone.

Cause
~~~~~

The tree builder's tree carried the clock from the pad through 10 to 12
buffer levels, 6.7 of them ahead of the first gate, wandering over the die
(section Why the latency is not halved), and balanced the gated branches on
placement estimates that the routed arrivals follow poorly (section Where
the spread comes from). Its hold cells had three causes (section Hold cells
of release 1.2 by cause): the SRAMs' own hold need of about 0.33 ns at fast,
which the SRAM clocks' 0.5 ns advance at slow (about 0.2 ns at fast) did not
cover; the routed repair's margin of 0.1 ns; and the repairs at the tree and
global route stages, which work on estimates that read hold up to 0.21 and
0.22 ns above sign-off near the limit (run record Timer correlation, Hold by
endpoint), so that they pad paths that need nothing after routing.

Fix
~~~

- The tree of ``clk`` by script: root buffer, two hubs, eight taps, then for
  every register the same stages, a first-gate slot (a copy of each group
  and unit gate per region, or a stand-in buffer), a fan-out stage, a
  local-gate slot, and two fan-out stages down to leaf groups of up to eight
  registers within 150 um; each buffer sized toward 0.175 ns at slow on
  placement estimates; the trunk nets on a rule of twice the width and
  spacing, every net that reaches no register on Metal4 and Metal5. The
  strobe and ring clocks keep the tree builder.
- The SRAM clocks move up their branch to about 1.0 ns ahead at slow
  (``CLOCK_ADVANCE_SRAM``), never onto a gate's output; the fail log's
  summary gates 0.25 ns (``CLOCK_ADVANCE``, from 0.5).
- Hold is repaired only on the routed wires, in the functional mode at the
  ECO stage and in the shift mode after it, at 0.085 and 0.060 ns, the
  margins that the endpoint correlation derives (``flow/hold_margins.mk``).

Trials on one placement
~~~~~~~~~~~~~~~~~~~~~~~

Every trial below starts from the same placement of the current RTL at
commit 88621fd's outline (die 2,811 x 2,646 um, one site wider than the
frozen one; the placed DEF of each trial equals the others' to the byte) and runs the flow
to its final stage at four threads; the figures are the flow's own
extraction at slow and fast (``make clock_tree`` on ``6_final_slow.spef``
and ``6_final_fast.spef``, ``make hold_cells``, ``make power_reports`` at the
typical corner on the flow's extraction, which reads about 2% above
sign-off's for total power). Latency is the mean from the clock port at
slow; spread and skew leave out the pins clocked early on purpose. Joined
skew is the largest between registers that a setup path at slow or a hold
path at fast joins.

The tree stage alone, judged on placement estimates first:

==================================================  ============  ===========  ==========
tree at the clock tree stage (placement estimates)  latency (ns)  spread (ns)  hold cells
==================================================  ============  ===========  ==========
tree builder as in release 1.3                      3.940         0.580        311
own trunk, builder below each tap and gate          4.130         3.011        1,610
(``-clk_nets``; gated branches not balanced)
own trunk, builder over the whole clock             3.974         0.506        652
(it buffers the trunk again)
stages by script, no sizing                         3.153         1.724        655
stages by script, sized to 0.2 ns, early branches   3.436         0.753        1,298
padded with ``sg13g2_buf_1`` to the latest
stages by script, sized to 0.12 ns                  2.932         0.833        327
==================================================  ============  ===========  ==========

Padding the early branches evened them at slow and left them early at fast,
where the chains of small buffers speed up more than the long wires of the
late branches, so hold repair took four times the cells; it was dropped.

Routed, against the tree builder on the same placement:

==========  ==================================================  ======  =======  ============  ============  =====  =======  ============
trial       tree                                                hold    latency  spread slow,  joined skew   hold   setup    clock, total
                                                                repair  (ns)     fast (ns)     setup, hold   cells  slow     (mW, typ)
==========  ==================================================  ======  =======  ============  ============  =====  =======  ============
``base``    tree builder, as release 1.3                        stages  3.688    0.649, 0.231  0.590, 0.181  1,074  +1.016   5.83, 24.92
``a``       stages by script, sized to 0.10 ns                  stages  2.592    0.917, 0.409  0.625, 0.304  925    +0.750
``v1``      sized to 0.2 ns, stand-ins ``sg13g2_buf_1``         stages  2.643    1.038, 0.328  0.822, 0.246  1,354  +0.904   3.16, 22.53
``v3``      sized to 0.15 ns                                    stages  2.560    0.611, 0.256  0.516, 0.209  1,260  +0.800   4.44, 23.87
``w1``      ``v3``, SRAMs 1.0 ns ahead, summaries 0.5 ns        stages  2.588    0.688, 0.279  0.582, 0.210  760    +0.922   4.44, 23.84
``w3``      ``v1``, SRAMs 1.0 ns ahead, summaries 0.25 ns       stages  2.684    0.926, 0.324  0.687, 0.204  857    +1.275   3.18, 22.55
``x1``      ``w3``                                              routed  2.699    0.958, 0.315  0.711, 0.206  742    +1.260   3.18, 22.55
``x2``      ``x1`` sized to 0.15 ns                             routed  2.591    0.748, 0.351  0.571, 0.293  671    +1.089   4.45, 23.83
``z1``      ``x1``, SRAM pairs on own gate copies on the tap,   routed  2.688    1.049, 0.361  0.683, 0.258  970    +0.957   3.34, 22.68
            leaf groups within 150 um
``z2``      ``z1`` sized to 0.15 ns                             routed  2.578    0.816, 0.269  0.519, 0.173  940    +0.620   4.62, 24.00
``f1``      ``z1`` with the gate copies on the hub              routed  2.718    1.047, 0.383  0.744, 0.286  998    +1.024   3.34, 22.68
``f2``      ``f1`` sized to 0.15 ns                             routed  2.599    0.772, 0.256  0.475, 0.198  816    +0.931   4.62, 23.99
``g1``      ``x1``, SRAM search stops at buffers, leaf groups   routed  2.687    0.960, 0.336  0.737, 0.247  830    +1.097   3.39, 22.75
            within 150 um
``g2``      ``g1`` sized to 0.175 ns (release 1.4's settings)   routed  2.618    0.821, 0.325  0.704, 0.207  398    +1.039   3.87, 23.22
==========  ==================================================  ======  =======  ============  ============  =====  =======  ============

``base`` is release 1.3's flow on this placement, with the hold margins of
release 1.3 (0.1 ns at every stage). "stages" repairs hold at the tree,
global route and routed stages at 0.1 ns, "routed" only on the routed wires
at the derived margins. Setup is the flow's finish report in ``func``. The
hold cell count moves by hundreds between neighbouring settings (830 at
0.2 ns, 398 at 0.175 ns), so one build's count is not a property of its tree
alone; every trial with the hold repair on the routed wires alone stayed
below the tree builder's 1,074.

What was tried and not kept:

- The tree builder below an own trunk, with ``-clk_nets``: each gated net
  got a tree of its own and none was balanced against another (3.0 ns of
  spread at the tree stage). Over the whole clock, it buffered the trunk
  again.
- Padding the early branches with small buffers to the latest: even at
  slow, uneven at fast, and four times the hold cells.
- Stand-ins chosen by the timer from buffers and delay cells to match the
  gates' delay: the placement estimates read the gates at 0.47 ns against
  0.24 ns routed, so the stand-ins came out too slow.
- An own copy of the first gate for each SRAM pair, on its tap (``z1``,
  ``z2``) or its hub (``f1``, ``f2``): 816 to 998 hold cells, and the log
  SRAMs' read path lost setup.
- The status flops in the tree in place of the root buffer: a spread of
  1.151 ns and fast hold of +0.055 ns in the flow, so they stay on the root.
- The routed netlist with the gate copies against the RTL
  (``make equivalence EQUIV_DEF=...`` on trial ``x2``): undecided after
  881 s, no relation found between the registers. Sign-off's ``equiv`` and
  ``rtl`` checks did compare the copies. In run ``release14`` both read the
  netlist that sign-off wrote from release 1.4's ``6_final.def``, which
  holds the 18 copies (15 of the group gates and 3 of the fail log's unit
  gate), and compared it with ``build/flow/synth/leveler.v``, which holds
  none, and with the RTL. Both passed. ``equiv`` proved all 7,340 next
  states and all 7,331 clocks and edges, and its list of unproved points
  is empty. ``rtl`` proved all 7,323 clocks and edges and 7,328 of
  7,335 next states, and the other seven (``count_in_window`` of sequencer
  groups 1 and 3, ``arm_q`` of groups 2 and 3, and the fail log's
  ``entry_q[61]`` to ``entry_q[63]``) rest on its 64 random runs of
  20,000 cycles, which found no difference.

The trials had one fault that the release build found: the tree builder was
given only the ring clock's nets, so the strobes' select gates drove up to
169 registers unbuffered. Their clock power is therefore low by the strobe
trees' share, and the released layout's clock power is above every trial's.

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is commit 881d68b, built in a fresh clone with an empty build
folder (sign-off run ``release14``). Clock figures are ``make clock_tree`` on
sign-off's slow and fast parasitics of each release (release 1.3's patched
layout, whose tree is release 1.2's, read by this commit's script), hold
cells are ``make hold_cells``, power and slack are sign-off's own.

==========================================  ==========================  ==========================
figure                                      release 1.3                 release 1.4
==========================================  ==========================  ==========================
hold cells: tree, global route, routed      797, 396, 520 (1,713)       6, 10, 817 + 11 (844)
tree cells of ``clk`` (walk from the pad)   1,286                       1459
by size                                     1,107 ``buf_4``, 37         106 buf_1, 30 buf_16, 901 buf_4, 422 buf_8
                                            ``buf_8``, 142 ``buf_16``
mean latency from the port, slow            3.510 ns                    2.656 ns
spread, slow / fast                         0.618 / 0.291 ns            0.610 / 0.305 ns
largest joined skew, setup slow / hold      0.616 / 0.270 ns            0.481 / 0.220 ns
fast
clock network power, full load              5.79 mW                     6.14 mW
total power, full load                      23.96 mW                    24.53 mW
setup func / bist, slow                     +1.098 / +1.098 ns          +0.853 / +0.853 ns
setup shift, slow                           +5.356 ns                   +4.383 ns
hold func / shift / bist, fast              +0.062 / +0.062 / +0.062    +0.053 / +0.053 / +0.053
==========================================  ==========================  ==========================

Against the aims of this release, on sign-off's figures:

- Mean latency from the clock port at slow: 2.656 ns against at most 3.0 ns,
  met.
- Spread over all registers at slow 0.610 ns (at most 0.25), at fast
  0.305 ns (at most 0.15), and largest skew between joined registers
  0.481 ns (at most 0.15): missed. Three trees were built and routed on one
  placement: the tree builder's (0.649 ns), the stages by script sized to
  0.15 to 0.2 ns (0.611 to 1.049 ns), and the same with leaf groups within
  150 um and the SRAM search held to buffers (0.533 to 0.960 ns); padding
  the early branches was tried at the tree stage and dropped. What limits
  the script's tree is the spread of its leaf and first-slot stages on
  long wires (up to 0.56 ns for one stage against a mean of 0.17 ns) and
  the sizing on placement estimates, which read the gates at twice their
  routed delay.
- Hold cells: 844 against at most 585, missed; 1,713 in release 1.3. The
  count moved between 398 and 998 over trials of neighbouring settings; the
  largest classes are the fail log's no-logic chains from the checkers to
  the summaries to the entries, and the SRAM inputs.
- Sign-off hold at fast, every mode: +0.053 ns, met.
- Clock network power 6.14 mW (at most 5.2) and full-load power 24.53 mW
  (at most 23.3): missed, and above release 1.3's 5.79 and 23.96 mW. The
  trials' lower figures left out the strobe trees (section Trials on one
  placement); the tree of ``clk`` itself has 1,459 cells against 1,286.
- Setup at slow, ``func`` and ``bist``: +0.853 ns against at least +0.9,
  missed; ``shift`` +4.383 ns against at least +5 ns, missed, on the DQ
  lines' 40 ns bound, which the new placement of the delay lines sets, not
  the tree.

Release 1.5
-----------

Clock power by part
~~~~~~~~~~~~~~~~~~~

The clock network's power of both released layouts was split with ``make
clock_power`` on the sign-off folders of runs ``release13`` and ``release14``
(``CLOCK_POWER_NAME=release13`` and ``release14``). The timer reads each
run's layout, typical parasitics, port constraints and full-load activity as
sign-off's power session does, and the functional mode's clocks as its clock
session does. The cell rows are the clock cells' internal power from
sign-off's per-instance figures. Each clock net's switching, which sign-off
books on its driver, is split over the net's load pins and wire by their
capacitance. Both totals equal sign-off's clock network power to within
0.0001%. The strobe and ring trees behind the test-mode muxes are booked to
the strobes and ``ring_clk``, the clocks of the functional mode.

===================================  ===========  =====  ===========  =====  ======
part (mW)                            1.3, count   1.3    1.4, count   1.4    change
===================================  ===========  =====  ===========  =====  ======
``sg13g2_buf_1`` buffers, internal                       106          0.080  +0.080
``sg13g2_buf_4`` buffers, internal   1,353        1.415  919          0.957  -0.458
``sg13g2_buf_8`` buffers, internal   122          0.242  549          1.017  +0.775
``sg13g2_buf_16`` buffers, internal  170          0.512  205          0.607  +0.095
inverters, internal                  24           0.011  16           0.002  -0.009
strobe delay cells, internal         304          0.362  304          0.362  0.000
clock gates, internal                169          0.343  169          0.342  -0.001
clock gate copies, internal                              18           0.052  +0.052
clock muxes, internal                5            0.003  5            0.003  0.000
leakage of the clock cells                        0.001               0.001  0.000
switching, register clock pins       7,335        0.569  7,335        0.569  0.000
switching, SRAM clock pins           20           0.010  20           0.010  0.000
switching, clock-cell input pins     2,146        0.494  2,290        0.596  +0.102
switching, wires                                  1.826               1.540  -0.286
total                                2,147 cells  5.788  2,291 cells  6.137  +0.349
of which ``clk``                                  4.752               4.876  +0.124
of which ``dqs0`` to ``dqs3``                     1.025               1.249  +0.224
of which ``ring_clk``                             0.011               0.012  +0.001
===================================  ===========  =====  ===========  =====  ======

Release 1.4 spends 0.349 mW more, all of it in the tree cells and their
wires. The tree of ``clk`` by script holds 1,459 buffers against 1,286, 422
of them ``sg13g2_buf_8`` and 106 ``sg13g2_buf_1`` stand-ins, and their
internal power rose by 0.290 mW. The strobe trees, now built over every net
behind their muxes, hold 304 buffers against 339, but 168 of them are
``sg13g2_buf_16`` against 24, for 0.200 mW more, and 0.009 mW less in their
inverters. The gate copies add 0.052 mW, and the tree cells' input pins,
more of them and larger, 0.102 mW of switching. The shorter wires of the
``clk`` tree save 0.294 mW, while the strobe trees' wires add 0.008 mW. The
register and SRAM clock pins, the strobe delay lines and the gates are
unchanged, because the RTL, its gating and the bench's activity are the
same.

The register and SRAM clock pins take 0.578 mW at the present gating
activity, which no tree can remove while the registers stay. Of release
1.4's 6.137 mW, a tree's design therefore controls at most 6.137 - 0.578 =
5.559 mW, and reaches the floor of 0.578 mW only with buffers, gates, muxes
and wires that cost nothing. The strobe delay lines' 0.362 mW lie in that
remainder but are set by the read capture, not by the tree. The aim of
5.2 mW asks for 0.937 mW, 17% of the remainder. The registers' own internal
power from their clock, 4.98 mW with their data held, is in the sequential
group and not in these figures.
