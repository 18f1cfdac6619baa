Timer correlation between the flow and sign-off
===============================================

On the final layout of commit 124b75f the flow's own timing ends at +0.084 ns
of setup and +0.085 ns of hold in the functional mode (``6_final_slack.rpt``),
while sign-off reads +0.421 ns and +0.092 ns on the same layout. Both figures
were reproduced in one timer, OpenSTA, on the routed netlist written from the
final database: once with the flow's settings and extraction and once with
sign-off's, and then with one difference changed at a time
(``make timer_correlation VIEWS_FLOW=... VIEWS_SIGNOFF=...``, one session a
corner or both corners in one session, three at a time).

The sign-off side equals sign-off's own reports to the picosecond in all
twelve figures. The flow side gives the flow's +0.084 ns, and +0.090 ns of
hold where the layout tool's own timer reports +0.085 ns.

===========  ======  ===========  ===========  ========  ==========  ==========  ========
mode         corner  flow setup   sign-off     diff      flow hold   sign-off    diff
===========  ======  ===========  ===========  ========  ==========  ==========  ========
func         slow    +0.084       +0.421       -337 ps   +0.208      +0.320      -112 ps
func         fast    +3.098       +3.724       -626 ps   +0.090      +0.092      -2 ps
shift        slow    +2.037       +5.411       -3374 ps  +0.288      +0.321      -32 ps
shift        fast    +14.533      +15.951      -1418 ps  +0.090      +0.092      -2 ps
bist         slow    +0.341       +0.421       -79 ps    +0.208      +0.320      -112 ps
bist         fast    +3.106       +3.839       -733 ps   +0.090      +0.092      -2 ps
===========  ======  ===========  ===========  ========  ==========  ==========  ========

All figures are in ns. The flow's column uses the flow's reading of each mode:
the kit's Liberty, both corners in one session, the layout tool's extraction
for both, and scan enable and BIST mode left free in the functional mode as
``flow/setup.tcl`` leaves them. The flow itself times only the functional
mode (and the shift mode in its repair stage), so the other rows show what
its reading would give.

Cause
-----

The functional mode, one difference at a time, from the flow's reading to
sign-off's:

=============================================  ==========  =========  ==================================
step                                           slow setup  fast hold  worst setup end at slow
=============================================  ==========  =========  ==================================
the flow's session and extraction              +0.084      +0.090     ``u_sequencer.command``
one corner a session                           +0.084      +0.082     ``u_sequencer.command``
the platform's standard-cell Liberty           +0.112      +0.097     ``u_sequencer.command``
no capacitance on the 60 port nets             +0.571      +0.105     ``u_bist.word[28]``
sign-off's typical extraction                  +0.489      +0.102     ``u_bist.word[28]``
sign-off's slow and fast extraction            +0.421      +0.092     ``u_bist.word[28]``
=============================================  ==========  =========  ==================================

The port nets carry most of it. The layout tool extracts the metal of each
pad cell's ``pad`` pin onto the net between the port and the pad, 1.52 pF at
the pin and 1.62 pF in all, on every one of the 60 signal ports:

::

  *D_NET *28044 1.61992          (cmd_valid)
  4 *85492:pad 1.51897           (u_pad_cmd_valid/pad)

The pad cell's Liberty already gives that pin 0.22 pF, so the flow counts the
cell's own metal a second time, while sign-off's extraction gives these nets
no wire at all. Driven by
the constraints' ``sg13g2_buf_4``, the extra load slows every port. On the
clock port it adds 1.49 ns of insertion at slow (5.76 against 4.27 ns at the
command flop) and 0.77 ns at fast (2.69 against 1.92 ns). On ``cmd_valid`` it
adds 1.58 ns at the port and 1.48 ns in the pad, so the command input arrives
3.06 ns later against a clock that is only 1.49 ns later:

::

  flow       1.8526  2.3492  1.8223   6.3223 v cmd_valid (in)
             0.1682  0.4788  2.4854   8.8077 v u_pad_cmd_valid/p2c (sg13g2_IOPadIn)
  sign-off   0.2328  0.3080  0.2463   4.7463 v cmd_valid (in)
             0.1869  0.5206  1.0064   5.7526 v u_pad_cmd_valid/p2c (sg13g2_IOPadIn)

That path is the flow's worst (+0.084 ns), and sign-off times it at
+1.505 ns. The same lump on the clock port raises the clock insertion that the
flow's hold repair sees at the inputs, which is why hold repair had put nine
delay cells on this path (the record Sequencer gating, power ratios and
repairs on the routed layout, section Hold delay cells on the command input).

The rest is small and of both signs:

* Liberty. Synthesis and layout read the kit's standard-cell Liberty
  (revision 0.1.4), and sign-off the flow platform's copy (revision 0.1.3).
  The newer tables give 28 ps less setup and 15 ps less hold here. The SRAM
  views of both are the same tables, and differ only in how one capacitance
  limit is written.
* Extraction of the other nets. On the 55,379 nets that both extract, the
  layout tool reads 1.3% more capacitance but only 29% of OpenRCX's
  resistance with the same rules file, so its resistive clock and data nets
  are faster. The SRAM read path into ``u_bist.word[28]`` gains 82 ps at slow.
* Corners. Sign-off's slow corner takes the typical extraction with 12% more
  capacitance and its fast corner with 12% less (``*C_UNIT 1.12 PF`` and
  ``0.88 PF``); the flow reads one extraction at both corners. That is 68 ps
  of setup at slow and 10 ps of hold at fast.
* Session. With both corners in one session, ``set_driving_cell`` takes
  ``sg13g2_buf_4`` from the first library read, the slow one, so the clock
  port's driver at the fast corner is the slow cell: 8 ps of hold at fast.
* Derates and clocks are the same on both sides: the 5% early and late
  derates come from the constraints, and both propagate every clock through
  the built tree.

Proposed change
---------------

The flow's settings in ``flow/setup.tcl`` cannot bring the two within 50 ps.
Its layer and wire RC feed only the estimates before routing, not the
extraction that the final report reads, and a derate scales every path,
while the difference sits on 60 nets and moves port paths by over a
nanosecond and register paths by tens of picoseconds. The changes below do
correlate the flow's final report. They were run in the layout tool on
copies of the two scripts, on the same final database, and are left to the
layout owner:

::

  flow/setup.tcl
  -read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  +read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  -read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  +read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

  flow/finish.tcl, in place of the extraction and read_spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
  write_spef $build/6_final.spef
  set block [ord::get_db_block]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    lappend port_nets [[$bterm getNet] getName]
  }
  set timed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $port_nets} {
      lappend timed_nets [$net getName]
    }
  }
  write_spef -nets $timed_nets $build/6_final_timed.spef
  set spef_file [open $build/6_final_timed.spef]
  set spef_text [read $spef_file]
  close $spef_file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_file [open $build/6_final_$corner.spef w]
    puts -nonewline $corner_file [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $scale PF"]
    close $corner_file
    read_spef -corner $corner $build/6_final_$corner.spef
  }

``-lef_res`` takes the wires' resistance from the technology LEF, which gives
79% of OpenRCX's resistance in place of 29%. The layout tool's own report with
the change, in each mode on the same database:

=====  =====================  =====================  =====================
mode   flow now               with the change        sign-off
=====  =====================  =====================  =====================
func   +0.084 / +0.085        +0.376 / +0.095        +0.421 / +0.092
shift  +2.036 / +0.086         +5.234 / +0.095        +5.411 / +0.092
bist   not timed              +0.376 / +0.095        +0.421 / +0.092
=====  =====================  =====================  =====================

Setup and hold in ns, the worst over both corners. The flow's shift figures
are those of its repair stage, which times that mode. The same parasitics
in OpenSTA, by corner:

======  ======  ===================  ===================  =======  =======
mode    corner  with the change      sign-off             setup    hold
======  ======  ===================  ===================  =======  =======
func    slow    +0.391 / +0.311      +0.421 / +0.320      -30 ps   -10 ps
func    fast    +3.660 / +0.095      +3.724 / +0.092      -64 ps   +3 ps
shift   slow    +5.235 / +0.311      +5.411 / +0.321      -176 ps  -10 ps
shift   fast    +15.948 / +0.095     +15.951 / +0.092     -3 ps    +3 ps
bist    slow    +0.391 / +0.311      +0.421 / +0.320      -30 ps   -10 ps
bist    fast    +3.807 / +0.095      +3.839 / +0.092      -32 ps   +3 ps
======  ======  ===================  ===================  =======  =======

On the same parasitics the layout tool's own timer reads 15 ps less setup
than OpenSTA (+0.376 against +0.391 ns in the functional mode). Every figure
that the flow closes on, setup at slow and hold at fast, then lies within
45 ps of sign-off in the layout tool and within 30 ps in OpenSTA, and on the
safe side for setup. Two setup
figures stay further off, both pessimistic and far from their limit: the DQ
lines' 40 ns bound in the shift mode (``group[2].u_fifo.slot[1].data[47]``,
176 ps on a 37.6 ns path through 76 delay cells) and the command input at
the fast corner (64 ps).

Applied
-------

Commit a9beb5a applied the change to the flow, in every stage that extracts
for timing (the routed stage's report, both ECO stages and the finish
stage), through one procedure in ``flow/setup.tcl``, and all stages read the
platform's cell Liberty. The port nets are left out of the timed extraction
only; ``6_final.spef`` keeps the whole extraction for the other checks. The
layout was rebuilt with it, so the figures below are of the release layout
(commit f060ac5, sign-off run ``release``, ``make timer_correlation`` in the
release clone; the first call failed on a missing default of the layout
folder, fixed in commit d4da454, and was run again on the same build):

=====  ======  ===========  ===========  ========  ==========  ==========  ========
mode   corner  flow setup   sign-off     diff      flow hold   sign-off    diff
=====  ======  ===========  ===========  ========  ==========  ==========  ========
func   slow    +0.971       +0.928       +42 ps    +0.267      +0.257      +10 ps
func   fast    +3.734       +3.745       -11 ps    +0.082      +0.078      +3 ps
shift  slow    +5.287       +5.489       -202 ps   +0.264      +0.255      +9 ps
shift  fast    +16.201      +16.218      -17 ps    +0.082      +0.078      +3 ps
bist   slow    +0.971       +0.928       +42 ps    +0.267      +0.257      +10 ps
bist   fast    +3.737       +3.868       -131 ps   +0.082      +0.078      +3 ps
=====  ======  ===========  ===========  ========  ==========  ==========  ========

The figures that the flow closes on, setup at slow and hold at fast, are
within 42 ps of sign-off. The flow now reads setup at slow 42 ps above
sign-off, on a path from a state SRAM to the BIST's word register, so it is
no longer on the safe side there. The shift mode's setup at slow stays
202 ps pessimistic on the DQ lines' 40 ns bound, and the BIST mode's at fast
131 ps, both far from their limits. The layout tool's own finish report
reads +0.958 ns of setup and +0.082 ns of hold in the functional mode.

On release 1.1 (commit 5fc96f9, sign-off run ``release11``, ``make
timer_correlation`` in the release clone), with the flow unchanged in this
respect:

=====  ======  ===========  ===========  ========  ==========  ==========  ========
mode   corner  flow setup   sign-off     diff      flow hold   sign-off    diff
=====  ======  ===========  ===========  ========  ==========  ==========  ========
func   slow    +0.992       +0.990       +2 ps     +0.304      +0.284      +21 ps
func   fast    +4.033       +4.056       -22 ps    +0.096      +0.094      +2 ps
shift  slow    +5.235       +5.426       -191 ps   +0.305      +0.299      +5 ps
shift  fast    +22.738      +22.742      -3 ps     +0.096      +0.094      +2 ps
bist   slow    +0.992       +0.990       +2 ps     +0.304      +0.284      +21 ps
bist   fast    +4.033       +4.056       -22 ps    +0.096      +0.094      +2 ps
=====  ======  ===========  ===========  ========  ==========  ==========  ========

Setup at slow and hold at fast lie within 2 ps of sign-off, and every figure
but the shift mode's setup at slow (the DQ bound, as before) within 22 ps.
The worst setup path now ends at the ring's answer register, and the flow
reads it 2 ps above sign-off.

Not done
--------

The estimates before routing still follow the platform's wire RC, not the
extraction, and were not correlated.

Hold by endpoint
----------------

The worst slack per mode hides gaps on single endpoints, so hold at the
fast corner was compared endpoint by endpoint (``make hold_correlation``,
then ``make hold_margins``). The routed reading is release 1.3's final
layout with the flow's extraction, both corners in one session, against
sign-off run ``leveler_patch``, on the same netlist and with the same mode
constraints on both sides. The stage readings are release 1.2's tree stage
(``4_cts.odb`` with the placement estimate) and global route stage
(``5_route.odb``, whose 842,243 global route guides were kept, with the
global route estimate), each in the flow's own session and against the same
sign-off reading.

Release 1.3 differs from 1.2 in 4 tie connections and 8 rerouted nets. These
nets, and every cell added, resized or connected otherwise after the stage,
seed a trace forward through logic to the endpoints. The trace follows a
changed clock net to every check and launch below it, but never enters the
clock network from an enable. Those endpoints are left out (2,820 at global
route and 3,693 at the tree stage, of 17,896). A changed cell's extra load on
its input net is not traced, so its siblings keep a gap of a few picoseconds.

The gap is the reading's slack minus sign-off's, so a positive gap means the
reading is optimistic. Over all endpoints:

=============  =====  =========  ========  ========  ======  ======  ======
reading        mode   endpoints  largest   99th pct  >10 ps  >20 ps  >40 ps
=============  =====  =========  ========  ========  ======  ======  ======
routed         func   17,896     +401.8    +53.8     3,699   2,277   827
routed         shift  16,015     +401.8    +47.1     1,449   470     206
global route   func   15,076     +447.2    +214.8    5,622   3,868   2,837
tree           func   14,203     +649.9    +270.8    8,283   6,249   4,220
=============  =====  =========  ========  ========  ======  ======  ======

Gaps are in ps. The largest gaps lie on long paths with 0.4 to 2 ns of
slack (the command input's ``command_position[4]`` reads +1.216 ns against
+0.814 ns). A repair never brings such a path near its margin. The margins
are therefore taken over the endpoints that sign-off reads within 0.2 ns of
the limit (``HOLD_WINDOW``):

=============  =====  =========  ========  ========  ==================================================
reading        mode   endpoints  largest   99th pct  worst endpoint
=============  =====  =========  ========  ========  ==================================================
routed         func   3,106      +82.7     +13.1     ``u_fail_log.u_log1.u_macro/A_BIST_ADDR[2]``
routed         shift  3,102      +58.6     +12.6     ``u_fail_log.u_log0.u_macro/A_DIN[17]``
global route   func   2,758      +220.5    +25.2     ``group[3].u_tracker.u_sram_high.u_macro/A_BIST_ADDR[4]``
tree           func   2,612      +206.7    +40.2     ``u_fail_log.u_log1.u_macro/A_BIST_ADDR[4]``
=============  =====  =========  ========  ========  ==================================================

The SRAM data input named in the settings, ``u_log0 A_DIN[23]``, reads
+0.111 ns in the flow and +0.062 ns at sign-off, a gap of 49 ps.

Derived margins
~~~~~~~~~~~~~~~

``scripts/hold_margins.py`` rounds each largest gap near the limit up to
5 ps and writes ``flow/hold_margins.mk``, which ``flow/settings.mk``
includes. A stage whose margin would exceed 0.1 ns is not trusted.

=========================  ==========  ==========  ==========================================
variable                   before      derived     from
=========================  ==========  ==========  ==========================================
``HOLD_SLACK_MARGIN``      0.1 ns      0.085 ns    routed reading, functional mode
``ECO_SHIFT_HOLD_MARGIN``  0.1 ns      0.060 ns    routed reading, shift mode
=========================  ==========  ==========  ==========================================

The estimates before routing cannot be trusted for hold. Both read the SRAM
address inputs 0.2 ns more optimistically than sign-off, and their 99th
percentile over all endpoints lies above 0.2 ns, so a margin that covers them
would add far more delay cells than the routed reading asks for. The tree
and global route stages still read ``HOLD_SLACK_MARGIN``, so with
0.085 ns their repair leaves the functional mode's hold to the routed
layout. The routed ECO stage only shortens delay cells and does not repair
functional hold. Until it does, a global route margin below 0.225 ns can
leave an SRAM address input short of hold at sign-off. A flow that keeps the
hand-set value can pass ``HOLD_SLACK_MARGIN=0.1`` on make's command line.

Not run
~~~~~~~

No layout was rebuilt with the derived margins, and no sign-off was run on
one. The margins rest on a single layout pair. The endpoint set near the
limit depends on the window: at 0.3 ns the routed gap rises to +193.7 ps
(``u_log1 A_ADDR[5]``, +0.473 ns against +0.280 ns). The stage readings
were taken in the functional mode only, with scan enable held as sign-off
holds it, while the stages' repairs leave it free.
