Releases
========

Release 2.1
-----------

Release 2.1 is both configurations laid out anew, commit 6523281, built in
this checkout's build folder, which started empty, on one machine of 15 cores
(sign-off run ``release21`` of each configuration). The base and the
derivative ran side by side at 8 threads each, and the sign-off runs one at a
time:

=====================================================================  =======  ==========================
command                                                                result   note
=====================================================================  =======  ==========================
``make gds``, both configurations (a52e8f2's RTL)                      pass     fill 1,029 s and 1,530 s
``make signoff`` (the base, first layout)                              FAIL     stopped on ``electrical``
``make gds`` (the base from the tree stage, 56e6285)                   pass     hold -0.148 ns at fast
``make signoff CONFIG=leveler_log2k SIGNOFF_FLAGS=--record``           pass     OPEN, 28 passed; last
                                                                                check at 2,525 s
``make gds`` (the base's new stage ``eco_hold``, 6523281)              pass     hold +0.125 ns, fill 816 s
``make gds CONFIG=leveler_log2k`` (the same stage)                     pass     no repair; DEF equal
``make signoff SIGNOFF_FLAGS=--record``                                pass     OPEN, 28 passed; last
                                                                                check at 1,876 s
the steps after sign-off, both configurations (1)                      pass
``make gds``, both configurations, fresh clone of a5cdd4c              pass     netlists and final DEFs
                                                                                equal to the byte; fill
                                                                                stopped
``signoff run signoff/leveler_log2k.toml --release``                   FAIL     29 passed; failed only
                                                                                routing (the tool row)
``signoff run signoff/leveler.toml --release``                         FAIL     29 passed; failed only
                                                                                routing (the tool row)
=====================================================================  =======  ==========================

(1) ``make clock_tree``, ``layout_image``, ``hold_cells``, ``spares_report``,
``views``, ``views_check``, ``port_timing``, ``power_reports``, ``ir_map``,
``clock_power`` and ``pad_table``.

Both ``--release`` runs passed every check but routing, whose top-layer
'tool:' row a release run may not leave open, and their ``record`` check
passed against the rows that the record runs wrote. The derivative's judged
the stream written again after the new stage. CI (``.ci/run`` with an empty
``HOME``, 8 cores) on 5d17b8b: 22 passed, 0 failed.

Each ``make signoff`` ran the sign-off command and then ``make
check_routed``, the project's checks, the routed delay lines, the power
ratios and the grid current check, all passing, and wrote its
configuration's rows of runs/signoff.csv. Both record runs read the pending
row's earlier text, which named the same key. The steps after sign-off ran on
each run's parasitics. The derivative's final DEF after the new stage is
equal to the byte to the one that its record run judged; its stream was
written again from it and carries a new write date. The fail of the base's
first sign-off and the two layout faults are in the run record Checker
start, seed choice and the top-layer stand-in.

Release 2.0
-----------

Release 2.0 is the derivative ``leveler_log2k``, commit 6270a6b, built in a
fresh clone of that commit with an empty build folder on one machine of 15
cores (sign-off run ``release20``). The derivative's steps ran in this
order, the base's beside them from the first sign-off's end:

=====================================================================  =======  ========
command                                                                result   time (s)
=====================================================================  =======  ========
``make equivalence_commit EQUIV_COMMIT=44ad98b`` (the base)            pass     17
``make gds CONFIG=leveler_log2k`` (8 threads)                          pass     2,512
``make signoff CONFIG=leveler_log2k SIGNOFF_FLAGS=--record``           pass     2,540
``make clock_tree``, ``hold_cells``, ``power_reports``, ``ir_map``     pass     95
``make views``, ``views_check``                                        pass     107
``make port_timing``                                                   FAIL     10
``make spares_report``, ``clock_power``, ``layout_image``              pass     65
``make build/flow/6_final.def`` (the base, 4 threads)                  pass     1,294
``make patch`` (4 threads), then ``cmp`` with release 1.3's DEF        pass     2,350
sign-off's function checks of the base (``--only``, 6 jobs)            pass     874
``make antenna_strict CONFIG=leveler_log2k`` (beside sign-off)         pass     4,252
``signoff run signoff/leveler_log2k.toml --release``                   FAIL     2,633
=====================================================================  =======  ========

Each derivative step ran with ``CONFIG=leveler_log2k``, and those after
sign-off on its run's parasitics. ``make signoff`` gave SIGNOFF OPEN
leveler_log2k (not signed off): 28 passed; open: routing (the top-layer
'tool:' row); not applicable: frozen, rebuilt, levels, faults, record. It
then ran the project's checks, the routed delay lines, the power ratios and
the grid current check, all passing, and wrote the derivative's rows of
runs/signoff.csv. ``make port_timing`` stopped on the derivative's
constraint file, whose multicycle names pins, which the port timing's
reading of constraints did not take; the script was mended in commit 12474e3
and run again on this build with that one file changed, and its tables are
equal to those of the candidate build at a4d9dc6. ``make pad_table`` wrote
doc/pads_log2k.rst from the same build. The ``--release`` run gave SIGNOFF
FAIL leveler_log2k (not signed off): 29 passed; failed: routing, the
top-layer 'tool:' row, which a release run may not leave open; ``record``
passed against the rows that the first run wrote. The strict antenna deck ran beside
sign-off: 0 markers on 0 gates, none beyond a ratio of 220.

For the base at the same commit, sign-off's function checks passed on the
base's synthesized netlist and on the layout that the clone's base flow
made (SIGNOFF PARTIAL leveler, 5 passed: design, bench with 12 of 12 runs
and the extra one, gate level 24 of 24, coverage 98.1% of lines and 97.8%
of branches, mutants 28 of 30 and 17 of 20). ``make patch`` gave release
1.3's patched DEF equal to the byte.

The clone's DEF and synthesized netlist are equal to the byte to those of
the candidate build at commit a4d9dc6 (run ``candidate20``), whose sign-off
failed only ``mutants`` and ``rtl`` (runs/log2k.rst).

Release 1.5 candidates
----------------------

Release 1.5 was to be made only if it is at least as good as release 1.4
on setup, hold, hold cells, clock network power and total power. Two
candidates were built in fresh clones with empty build folders, on one
machine of 15 cores; neither was made a release (record Clock tree and hold
repair, section Release 1.5). Release 1.4 stays the released layout.

The first, commit 3bef765 (sign-off run ``candidate15e``), ran these
commands, ``make patch`` and the antenna deck beside the main flow:

=======================================================================  =======  ========
command                                                                  result   time (s)
=======================================================================  =======  ========
``make build/flow/6_final.gds`` (4 threads)                              pass     1,292
``make patch`` (4 threads), then ``cmp`` with release 1.3's DEF          pass     2,191
``make signoff SIGNOFF_FLAGS=--record``                                  FAIL     1,511
``make checks``                                                          pass     30
``make clock_tree``, ``hold_cells``, ``power_reports``, ``ir_map``       pass     103
``make views``, ``views_check``, ``timer_correlation``, ``port_timing``  pass     228
``make spares_report``, ``clock_estimates``, ``layout_image``            pass     13
``make clock_power``                                                     FAIL     45
``make antenna_strict`` (beside the sign-off run)                        pass     2,571
``make patch_signoff SIGNOFF_FLAGS=--record``, ``make test_patch``       pass     1,572
``signoff run ... --release``                                            stopped  15
=======================================================================  =======  ========

Sign-off's verdict was SIGNOFF FAIL leveler (not signed off): 26 passed;
failed: clocks, electrical; open: routing. The clock slew at 52 register
pins and the slew at one log SRAM's clock pin failed; the balancing stage's
slew limit was changed after it. ``make clock_power`` stopped on the
balanced tree's delay cells, whose Liberty input capacitance differs from
the timer's by 0.03 fF, and was fixed. The ``--release`` run was stopped,
since the candidate was not to be released, and its runs/signoff.csv was
not kept. Release 1.3's build in the same clone gave a DEF equal to release
1.3's, SIGNOFF OPEN leveler_patch with 29 checks passed and the top-layer
'tool:' row open, the copy's own floorplan check, power ratios and grid
current check passing (worst grid ratio 0.221), and release 1.3's rows of
runs/signoff.csv unchanged.

The second, commit 351b664 (sign-off run ``candidate15``), with the
balance's slew limit and extraction changed after the first, ran:

============================================================  =======  ========
command                                                       result   time (s)
============================================================  =======  ========
``make build/flow/6_final.gds`` (8 threads)                   pass     1,352
``make signoff``                                              FAIL     1,974
``make clock_tree``, ``hold_cells``, ``power_reports``        pass     136
``make clock_power``, ``clock_estimates``, ``ir_map``         pass     63
``make spares_report``, ``layout_image``                      pass     15
``make signoff SIGNOFF_FLAGS=--record`` on the same build     pass     2,263
============================================================  =======  ========

The first sign-off run failed ``record`` alone, because runs/signoff.csv
held release 1.4's figures and the candidate's setup slack (1.212 ns) lies
more than 0.2 ns from release 1.4's (0.853 ns): SIGNOFF FAIL leveler (not
signed off): 28 passed; failed: record; open: routing. The run with
``--record`` wrote the candidate's figures to runs/signoff.csv: SIGNOFF
OPEN leveler (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record. The project's checks after it
passed (routed delay lines at slow and fast, power ratios, grid current
density with a worst ratio of 0.202 on Metal1). Release 1.3 was not
built again in this clone; its build at 3bef765 above stands, and its
inputs (``eco/``, ``mk/patch.mk``, the patch stage's scripts and
``signoff/leveler_patch.toml``) are the same at 351b664.

Release 1.4
-----------

Release 1.4 is commit 881d68b, a new layout of the current RTL by the full
flow, with the tree of ``clk`` built by script and hold repaired on the
routed wires alone (record Clock tree and hold repair, section Release 1.4).
It was built in a fresh clone of that commit with an empty build folder, on
one machine of 15 cores, by these commands in turn (the antenna deck beside
the sign-off run):

======================================================================  ======  ========
command                                                                 result  time (s)
======================================================================  ======  ========
``make build/flow/6_final.gds``                                         pass    1,674
``make signoff SIGNOFF_FLAGS=--record``                                 pass    2,051
``make checks``                                                         pass    35
``make clock_tree CLOCK_TREE_SPEF=...`` (sign-off's)                    pass    3
``make hold_cells``                                                     pass    3
``make power_reports SIGNOFF_DIR=...``                                  pass    75
``make ir_map SIGNOFF_DIR=...``                                         pass    3
``make views VIEWS_SIGNOFF=...``                                        pass    45
``make views_check``                                                    pass    56
``make timer_correlation``                                              pass    135
``make port_timing``                                                    pass    53
``make spares_report``                                                  pass    3
``make layout_image``                                                   pass    9
``signoff run signoff/leveler.toml --release -j 8``                     FAIL    2,104
``make antenna_strict`` (beside the sign-off run)                       pass    3,313
======================================================================  ======  ========

The ``--release`` run on the same build fails on the top-layer 'tool:' row
alone (29 passed, ``routing`` failed), as it must while that row stands, and
the strict antenna deck found 0 markers in 55 minutes. The sign-off run is
``release14``: SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record.

Setup and hold by mode and corner, sign-off's own figures (ns):

=====  ======  ==============  ==============
mode   corner  setup           hold
=====  ======  ==============  ==============
func   slow    +0.853          +0.246
func   typ     +3.864          +0.125
func   fast    +4.171          +0.053
shift  slow    +4.383          +0.248
shift  typ     +17.594         +0.125
shift  fast    +21.561         +0.053
bist   slow    +0.853          +0.246
bist   typ     +3.864          +0.125
bist   fast    +4.171          +0.053
=====  ======  ==============  ==============

Power at full load 24.53 mW, of which 6.14 mW the clock network;
static IR drop 0.27% (3.21 mV); bench time 36.6 s;
39,359 synthesized cells and 50,491 placed.

Release 1.3 was built from ``eco/`` in a fresh clone of commit 1f25681,
whose patch inputs equal 881d68b's: ``make patch`` (2,596 s) gave a patched
DEF equal to release 1.3's (``cmp``), ``make patch_signoff
SIGNOFF_FLAGS=--record`` (2,133 s) gave SIGNOFF OPEN with 29 checks passed
and the top-layer 'tool:' row open, and wrote release 1.3's figures to
runs/signoff.csv unchanged; ``make test_patch`` passed.

Two earlier builds of release 1.4 were not kept: commit 1f25681 (run
``release14``) failed sign-off on 12 checks, because the tree's nets had the
names of its cells, which clash in a Verilog netlist, the strobes' trees
were not built, and the die had grown one site past its area limit; commit
7acfb6e (run ``release14b``) failed ``crossings`` alone, on a scan lockup
latch behind a synchronizer's first stage. Both are fixed in the commits
that follow them.

Release 1.3
-----------

Release 1.3 is commit 51615e0. Its layout is release 1.2's with a
functional fix in Metal1 to Metal5 (record Metal-only patch for a group
disabled during traffic). It was built in a fresh clone of that commit with
an empty build folder, on one machine of 15 cores, by these commands in turn:

=========================================================================  ======  ========
command                                                                    result  time (s)
=========================================================================  ======  ========
``make patch``                                                             pass    2,835
``cmp`` of the base DEF with release 1.2's                                 equal   1
``make patch_signoff SIGNOFF_FLAGS=--record``                              pass    2,275
``make views VIEWS_FLOW=build/patch/flow VIEWS_DB=... VIEWS_SIGNOFF=...``  pass    46
``make views_check`` (same layout and run)                                 pass    52
``make power_reports SIGNOFF_DIR=... POWER_FLOW=...``                      pass    79
``make ir_map SIGNOFF_DIR=... POWER_FLOW=...``                             pass    2
``make timer_correlation`` (same layout and run)                           pass    129
``make layout_image BUILD=build/patch/flow``                               pass    5
``make spares_report SPARES_DEF=build/patch/flow/6_final.def``             pass    4
``make test_patch``                                                        pass    0
``signoff run signoff/leveler_patch.toml --release -j 8``                  FAIL    1,753
``make antenna_strict ANTENNA_GDS=build/patch/flow/6_final.gds``           pass    3,393
=========================================================================  ======  ========

``make patch`` unpacked release 1.2's commit into ``build/patch/base`` and
ran that tree's own make, synthesis included, to the final DEF, which equals
release 1.2's DEF to the byte (the ``cmp`` step compared it with the DEF of
release 1.2's build). It then
applied the patch, routed the 8 touched nets, streamed and filled the
patched DEF, and synthesized the new RTL for the equivalence check. ``make
patch_signoff`` ran the sign-off command with ``signoff/leveler_patch.toml``
(run ``release13``, with ``--record``), the floorplan check on the patched
routed DEF, the power ratios and ``make grid_em``. ``make clock_tree`` and
the project's checks that read the full flow's folder (gating share, delay
lines, four-state reset, scan shift) were not run, since the patch leaves
the cells, chains, lines and tree of release 1.2, on which they passed.

Two earlier builds of this release were stopped. A sign-off run of the
same patched layout in the working copy showed that the top-layer row of
``signoff/pending`` named only the full flow's configuration, so the routing
check failed rather than stood open, and the build from commit 9425e45 was
stopped before its sign-off step; commit 2cc39dd gave the row a key that
covers both. The build from 2cc39dd stopped in ``make patch``, because the
rule for the patched layout's netlist of record named the full flow's
netlist through a variable that is set only after ``mk/`` is read; commit
51615e0 synthesizes that netlist in the patch's own folder.

Sign-off
~~~~~~~~

The recorded run, with the locked limits beside the clone:

::

  PASS  lock, design, size, structure, placement, equiv, antenna, grid,
        crossings, frozen, parasitics, electrical, corners, slack, clocks,
        sdc, exceptions, constrained, macros, coverage, power, bench, ir,
        rtl, gatesim, mutants, lvs, drc, goals
  OPEN  routing      5 of 6 items passed, 1018 s
          fail top_layer: 60 nets above Metal5: bist_mode on TopMetal2 at
          2705.000 1145.000 um, ... [open: tool: the check counts ports as
          wiring ...; seen again with sign-off 1.6d on both]
  SIGNOFF OPEN leveler_patch (not signed off): 29 passed; open: routing;
  not applicable: rebuilt, levels, faults, record

  figures: setup_slack_ns=1.0984 hold_slack_ns=0.062302 power_mw=23.956
  synth_cells=39359 cell_area_um2=9.7228e+05 wire_length_um=4.8611e+06
  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
  nets_rerouted=8

Worst slack by mode and corner, in ns:

=====  ======  ==========  ==========  ==========  ==========
mode   corner  setup 1.2   setup 1.3   hold 1.2    hold 1.3
=====  ======  ==========  ==========  ==========  ==========
func   slow        +1.098      +1.098      +0.385      +0.385
func   typ         +2.816      +2.816      +0.175      +0.175
func   fast        +3.645      +3.645      +0.062      +0.062
shift  slow        +5.356      +5.356      +0.385      +0.385
shift  typ        +18.251     +18.251      +0.175      +0.175
shift  fast       +22.806     +22.806      +0.062      +0.062
bist   slow        +1.098      +1.098      +0.385      +0.385
bist   typ         +3.092      +3.091      +0.175      +0.175
bist   fast        +3.842      +3.842      +0.062      +0.062
=====  ======  ==========  ==========  ==========  ==========

The stricter antenna deck (record Stricter antenna check) found 0 markers on
the patched GDS in 56.5 min, as on release 1.2's. It ran beside the sign-off
runs, whose time both lengthened.

Power at full load is 23.96 mW, as in release 1.2, and IR drop 0.31%
(3.70 mV). Coverage is 98.1% of lines and 97.8% of branches, and the mutants
28 of 30 and 17 of 20, with the same survivors 2, 15, 90, 92 and 100. The
bench took 36.7 s in all in this run, against 24.1 s in release 1.2,
because the ``commands`` run now holds 49 more ``CTRL`` writes and reads
back 96 more log entries.

The ``--release`` run on the same build applies the release bars, under
which an open item fails:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 252 s
  FAIL  routing      5 of 6 items passed, 789 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL leveler_patch (not signed off): 30 passed; failed: routing;
  not applicable: rebuilt, levels, faults

Under the release bars coverage and mutants count the design's own bench
alone and give the same figures. The top-layer item is still the one open
row of ``signoff/pending``, so the release cannot pass while it stands, and
the design is not signed off.

Project checks
~~~~~~~~~~~~~~

From the same build and the commands after it:

====================  ======================================================
check                 result
====================  ======================================================
floorplan             the patched routed DEF: utilization of the L 0.534,
                      no signal wire above Metal5, chains of 3,663 and
                      3,662 flops, 60 spare flops off the chains
power ratio           idle 5.0%, one group 36.5% (typical, the flow's
                      parasitics)
power reports         idle 5.0% and 5.2%, one group 36.5% and 36.8% at
                      typical and slow (sign-off's parasitics)
grid current density  worst 0.221 of the limit, on a Metal1 link to a cell's
                      supply pin (record Supply grid current density)
IR map                0.39% on ``VDD`` and 0.27% on ``VSS`` at 1.25 times
                      full load
views read-back       every mode's worst setup and hold at slow and fast
                      equal to sign-off's
timer correlation     the flow within 50 ps of sign-off for setup at slow
                      and 25 ps for hold at fast in the functional mode
patch bad input       ``make test_patch``: the patch refuses group 1's gate
                      named with group 0's register
====================  ======================================================

``make spares_report`` on the patched DEF still reads ``used spares: 0``,
because it counts spare gates and flops whose output is connected, and the
patch uses only tie cells, whose outputs were connected before. The four
tie cells are those of the record's patch table.

Release 1.2
-----------

Release 1.2 is commit 8b5478a. It was built in a fresh clone of that commit
with an empty build folder, on one machine of 15 cores, by these commands in
turn:

=====================================================  ======  ========
command                                                result  time (s)
=====================================================  ======  ========
``make signoff SIGNOFF_FLAGS=--record``                pass    3,806
``make views VIEWS_SIGNOFF=build/signoff/leveler``     pass    47
``make views_check VIEWS_SIGNOFF=...``                 pass    49
``make power_reports SIGNOFF_DIR=...``                 pass    84
``make ir_map SIGNOFF_DIR=...``                        pass    2
``make clock_tree``                                    pass    3
``make timer_correlation VIEWS_SIGNOFF=...``           pass    131
``make layout_image``                                  pass    5
``make spares_report``                                 pass    4
``signoff run signoff/leveler.toml --release -j 8``    FAIL    2,215
``make antenna_strict``                                pass    3,450
=====================================================  ======  ========

``make signoff`` ran synthesis, every layout stage with the spare cells, the
stream, the seal ring and the fill, then the sign-off command (run
``release12``, with ``--record``) and the project's own checks, now with
``make grid_em``. Its DEF equals, to the byte, the one that the same commit
built in the working copy. The RTL is that of release 1.1. The commit
differs from release 1.1 in the spare cells (record Spare cells), the
delay lines' cell kept out of repair, the rerouting of every net at a macro
pin beside a router marker, the routed-wire hold repair at 0.1 ns, and the
new checks and runs of this release: ``make grid_em``, ``make
antenna_strict``, ``make sram_lockstep``, ``make resets_ring100``, the
``FORCE_HOLD`` cases of the ``commands`` run and the bench's group clock
check.

Two sign-off runs on earlier builds of this work found what the last layout
commits fixed, each at its cause. On the first spare-cell layout gate
simulation failed in 12 of 24 runs, because a hold repair cell of the delay
lines' kind stood on a logic path between two line cells, and the bench's
delay model took it for a forked line. Run ``full12d`` then passed every
check but one hold path at the fast corner, an SRAM data input in the fail
log at -0.014 ns, which the flow read at +0.027 ns. The routed-wire hold
repair now aims at the tree's margin of 0.1 ns.

Sign-off
~~~~~~~~

::

  PASS  design, size, structure, antenna, placement, crossings, grid,
        bench, parasitics, electrical, slack, corners, equiv, clocks, sdc,
        exceptions, constrained, coverage, macros, power, gatesim, ir,
        rtl, mutants, lvs, drc, goals
  OPEN  routing      5 of 6 items passed, 598 s
          fail top_layer: 60 nets above Metal5 ... [open: tool: the check
          counts ports as wiring ...; seen again with sign-off 1.6d]
  SIGNOFF OPEN leveler (not signed off): 27 passed; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

  figures: setup_slack_ns=1.0981 hold_slack_ns=0.062285 power_mw=23.956
  synth_cells=39315 die_area_um2=7.4353e+06 cell_area_um2=9.7228e+05
  wire_length_um=4.8627e+06

The lock check had nothing to compare in this run, because the clone had no
locked limits beside it. The ``--release`` run below, on the same build,
judged it with the limits in place and passed it.

Worst slack by mode and corner, in ns:

=====  ======  ==========  ==========  ==========  ==========
mode   corner  setup 1.1   setup 1.2   hold 1.1    hold 1.2
=====  ======  ==========  ==========  ==========  ==========
func   slow    +0.990      +1.098      +0.284      +0.385
func   typ     +3.744      +2.816      +0.177      +0.175
func   fast    +4.056      +3.645      +0.094      +0.062
shift  slow    +5.425      +5.356      +0.300      +0.385
shift  typ     +18.277     +18.251     +0.177      +0.175
shift  fast    +22.742     +22.806     +0.094      +0.062
bist   slow    +0.990      +1.098      +0.284      +0.385
bist   typ     +3.744      +3.092      +0.177      +0.175
bist   fast    +4.056      +3.842      +0.094      +0.062
=====  ======  ==========  ==========  ==========  ==========

The stricter antenna deck (record Stricter antenna check) found 0 markers on
the release GDS. It ran beside the ``--release`` run, whose time both
lengthened.

Power at full load is 23.96 mW (24.22 in release 1.1), of which the clock
network takes 5.79 mW (5.97) and the pads 0.13 mW (0.13); IR drop 0.31%
(3.70 mV). Coverage is 98.1% of lines and 97.8% of branches, and the mutants
28 of 30 and 17 of 20, with the same survivors 2, 15, 90, 92 and 100.
Sign-off's bench has no group clock check, which the project's own bench
runs, so mutant 15 stays a survivor here (record Mutant survivors).

The ``--release`` run on the same build applies the release bars, under
which an open item fails:

::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  routing      5 of 6 items passed, 898 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL leveler (not signed off): 29 passed; failed: routing; not
  applicable: frozen, rebuilt, levels, faults

Under the release bars coverage and mutants count the design's own bench
alone and give the same figures. The top-layer item is still the one open
row of ``signoff/pending``, so the release cannot pass while it stands, and
the design is not signed off.

Project checks
~~~~~~~~~~~~~~

From the same ``make signoff`` and the commands after it:

====================  ======================================================
check                 result
====================  ======================================================
gating share          99.0% of flops behind clock gates in the netlist,
                      98.2% placed (the spare flops are not gated)
delay lines (routed)  shortest span at fast 11.140 ns (``dq1[2]``, rise),
                      largest step at slow 472 ps (``dq3[1]``, fall), strobe
                      pulse before a preamble 2.21 ns at slow against 0.27 ns
four-state reset      RTL and netlist, 0 unknown or wrong outputs
scan shift            chains of 3,663 and 3,662 flops with 1 and 9 lockup
                      latches, 0 wrong bits; 60 spare flops off the chains
power ratio           idle 5.0%, one group 36.5% (typical, the flow's
                      parasitics)
power reports         idle 5.0% and 5.2%, one group 36.5% and 36.8% at
                      typical and slow (sign-off's parasitics)
grid current density  worst 0.221 of the limit, on a Metal1 link to a cell's
                      supply pin (record Supply grid current density)
IR map                0.39% on ``VDD`` and 0.27% on ``VSS`` at 1.25 times
                      full load
views read-back       every mode's worst setup and hold at slow and fast
                      equal to sign-off's
timer correlation     the flow within 50 ps of sign-off's setup and 25 ps of
                      its functional hold
clock tree            spread 0.616 ns at slow, largest skew between joined
                      registers 0.258 ns
spare cells           20 clusters, 660 cells, none used (record Spare cells)
====================  ======================================================

Not run
~~~~~~~

The kit's extra DRC rules, capture patterns for scan, and a gate-level run
of the extra bench's ``overlap`` case, which sign-off's gate-level check
does not take.

Release 1.1
-----------

Release 1.1 is commit 5fc96f9. It was built in a fresh clone of that commit
with an empty build folder, on one machine of 15 cores, by these commands in
turn:

=====================================================  ======  ========
command                                                result  time (s)
=====================================================  ======  ========
``make signoff SIGNOFF_FLAGS=--record``                pass    3,242
``make views VIEWS_SIGNOFF=build/signoff/leveler``     pass    49
``make views_check VIEWS_SIGNOFF=...``                 pass    51
``make power_reports SIGNOFF_DIR=...``                 pass    66
``make ir_map SIGNOFF_DIR=...``                        pass    2
``make clock_tree``                                    pass    3
``make timer_correlation VIEWS_SIGNOFF=...``           pass    124
``make layout_image``                                  pass    5
``signoff run signoff/leveler.toml --release -j 8``    FAIL    1,698
=====================================================  ======  ========

``make signoff`` ran synthesis, every layout stage, the stream, the seal ring
and the fill, then the sign-off command (run ``release11``, with
``--record``) and the project's own checks. Its DEF equals, to the byte, the
one that the same commit built in the working copy. The commit differs from
release 1.0 in the sequencer's clock enables (commit c4b22ac, record Power
reports), the scan chains' last flops, the ECO stages' marker rounds and
their second repair of the limits on the routed wires (commits 4a60bce to
5fc96f9).

Two sign-off runs on earlier builds of this work, one full and one stopped
once its electrical check had failed, found what the last commits fixed,
each at its cause: 239 nets over the antenna ratio and three
Metal1 spacing markers (the router left the markers between abutting lane
muxes and then skipped its antenna repair), ``scan_out[1]`` untimed in
shift (its chain ended on a BIST register, which sign-off holds constant
there), a crossing entry that matched nothing, and 1.274 ns of slew at
input pad ``cmd_pos[4]`` against 1.2 ns.

Sign-off
~~~~~~~~

::

  PASS  lock, design, size, structure, crossings, equiv, placement, grid,
        bench, antenna, parasitics, electrical, clocks, corners, sdc,
        exceptions, slack, constrained, macros, coverage, power, ir, rtl,
        gatesim, mutants, lvs, drc, goals
  OPEN  routing      5 of 6 items passed, 868 s
          fail top_layer: 60 nets above Metal5 ... [open: tool: the check
          counts ports as wiring ...; seen again with sign-off 1.6d]
  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing; not
  applicable: frozen, rebuilt, levels, faults, record

  figures: setup_slack_ns=0.990229 hold_slack_ns=0.093812 power_mw=24.2155
  synth_cells=39315 die_area_um2=7.43526e+06 cell_area_um2=961895
  wire_length_um=4.8941e+06

Worst slack by mode and corner, in ns:

=====  ======  ==========  ==========  ==========  ==========
mode   corner  setup 1.0   setup 1.1   hold 1.0    hold 1.1
=====  ======  ==========  ==========  ==========  ==========
func   slow    +0.928      +0.990      +0.257      +0.284
func   typ     +3.034      +3.744      +0.157      +0.177
func   fast    +3.745      +4.056      +0.078      +0.094
shift  slow    +5.489      +5.425      +0.255      +0.300
shift  typ     +14.468     +18.277     +0.157      +0.177
shift  fast    +16.218     +22.742     +0.078      +0.094
bist   slow    +0.928      +0.990      +0.257      +0.284
bist   typ     +3.217      +3.744      +0.157      +0.177
bist   fast    +3.868      +4.056      +0.078      +0.094
=====  ======  ==========  ==========  ==========  ==========

Power at full load is 24.22 mW (25.56 in release 1.0), of which the clock
network takes 5.97 mW (6.32) and the pads 0.13 mW (0.88); IR drop 0.29%
(3.51 mV). Coverage is 98.1% of lines and 97.8% of branches, and the mutants
28 of 30 and 17 of 20 (survivors 2, 15, 90, 92 and 100; the last is the
former 99, log SRAM 1's ``read_done``, renumbered by the new RTL lines). The
bench took 32.9 s of simulation in sign-off's figure (23.6 s in release
1.0); the runs are the same, and the figure follows the machine's load.

The ``--release`` run on the same build applies the release bars, under
which an open item fails:

::

  FAIL  routing      5 of 6 items passed, 700 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL leveler (not signed off): 29 passed; failed: routing; not
  applicable: frozen, rebuilt, levels, faults

The release bars count the design's own bench alone for coverage and
mutants, which gives the same 98.1%, 97.8%, 28 of 30 and 17 of 20, and
leave out the kit's extra DRC rules. The top-layer item is still the one
open row of ``signoff/pending``, so the release cannot pass while it stands,
and the design is not signed off.

Project checks
~~~~~~~~~~~~~~

From the same ``make signoff``:

====================  ======================================================
check                 result
====================  ======================================================
gating share          99.0% of flops behind clock gates
delay lines (routed)  shortest span at fast 11.190 ns (``dq1[2]``, rise),
                      largest step at slow 470 ps (``dq0[5]``, fall), strobe
                      pulse before a preamble 2.11 ns at slow against 0.27 ns
four-state reset      RTL and netlist, 0 unknown or wrong outputs
scan shift            chains of 3,663 and 3,662 flops with 1 and 9 lockup
                      latches, 0 wrong bits
power ratio           idle 5.4%, one group 36.9% (typical, the flow's
                      parasitics)
power reports         idle 5.4% and 5.6%, one group 36.9% and 37.2% at
                      typical and slow (sign-off's parasitics)
IR map                0.37% on ``VDD`` and 0.25% on ``VSS`` at 1.25 times
                      full load
views read-back       every mode's worst setup and hold at slow and fast
                      equal to sign-off's
clock tree            spread 0.552 ns at slow, largest skew between joined
                      registers 0.359 ns (record Clock tree and hold repair)
====================  ======================================================

Not run
~~~~~~~

The kit's extra DRC rules, the stricter antenna deck that sign-off's help on
closing describes, capture patterns for scan, and a gate-level run of the
extra bench's ``overlap`` case, which sign-off's gate-level check does not
take.

Release 1.0
-----------

Release 1.0 is commit f060ac5. It was built in a fresh clone of that commit
with an empty build folder, on one machine of 15 cores, by these commands in
turn:

=====================================================  ======  ========
command                                                result  time (s)
=====================================================  ======  ========
``make signoff SIGNOFF_FLAGS=--record``                pass    2,426
``make views VIEWS_SIGNOFF=build/signoff/leveler``     pass    45
``make views_check VIEWS_SIGNOFF=...``                 pass    49
``make power_reports SIGNOFF_DIR=...``                 pass    67
``make ir_map SIGNOFF_DIR=...``                        pass    2
``make clock_tree``                                    pass    2
``make timer_correlation VIEWS_SIGNOFF=...``           FAIL    74
``make layout_image``                                  pass    5
``signoff run signoff/leveler.toml --release -j 8``    FAIL    1,572
=====================================================  ======  ========

``make signoff`` ran synthesis, every layout stage, the stream, the seal ring
and the fill, then the sign-off command (run ``release``, with ``--record``)
and the project's own checks. Its DEF equals, to the byte, the one that the
same commit built in the working copy, so the layout repeats at eight
threads. ``make timer_correlation`` failed because its rules named the
layout folder before it was set; commit d4da454 fixed that, and the target
then passed on the same build. The views' manifest names the commit with
uncommitted changes, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone before ``make views`` ran.

Sign-off
~~~~~~~~

::

  PASS  lock, design, size, placement, structure, antenna, crossings, equiv,
        grid, parasitics, electrical, corners, slack, bench, clocks, sdc,
        constrained, exceptions, coverage, macros, gatesim, rtl, power, ir,
        mutants, lvs, drc, goals
  OPEN  routing      5 of 6 items passed, 508 s
          fail top_layer: 60 nets above Metal5: bist_mode on TopMetal2 at
          2705.000 1145.000 um, clk on TopMetal2 at 1335.000 2541.000 um ...
          [open: tool: the check counts ports as wiring ...]
  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing; not
  applicable: frozen, rebuilt, levels, faults, record

  figures: setup_slack_ns=0.92809 hold_slack_ns=0.078387 power_mw=25.557
  synth_cells=39320 die_area_um2=7.4353e+06 cell_area_um2=9.6014e+05
  wire_length_um=5.0868e+06

The ``--release`` run on the same build applies the release bars, under
which an open item fails:

::

  FAIL  routing      5 of 6 items passed, 611 s
  SIGNOFF FAIL leveler (not signed off): 29 passed; failed: routing; not
  applicable: frozen, rebuilt, levels, faults

The release bars count the design's own bench alone for coverage and
mutants (98.1% of lines, 97.8% of branches, 28 of 30 and 17 of 20 mutants,
survivors 2, 15, 90, 92 and 99), and leave out the kit's extra DRC rules,
which it does not run on a design of over 10,000 cells. The top-layer item
is the one open row of ``signoff/pending``, a fault of the check, so the
release cannot pass while it stands, and the design is not signed off.

Project checks
~~~~~~~~~~~~~~

From the same ``make signoff``:

====================  ======================================================
check                 result
====================  ======================================================
gating share          99.0% of flops behind clock gates
delay lines (routed)  shortest span at fast 11.167 ns (``dq1[5]``, rise),
                      largest step at slow 466 ps (``dq2[0]``), strobe pulse
                      before a preamble 2.14 ns at slow against 0.27 ns
four-state reset      RTL and netlist, 0 unknown or wrong outputs
scan shift            chains of 3,663 and 3,662 flops, 0 wrong bits
power ratio           idle 6.0%, one group 38.9% (typical, the flow's
                      parasitics)
power reports         idle 6.0% and 6.2%, one group 38.9% and 39.2% at
                      typical and slow (sign-off's parasitics)
IR map                0.40% on ``VDD`` and 0.28% on ``VSS`` at 1.25 times
                      full load
views read-back       every mode's worst setup and hold at slow and fast
                      equal to sign-off's
====================  ======================================================

The delay line check extracts its own parasitics from the routed wires, and
the power ratio runs on the flow's full extraction, whose port nets carry the
bond pads' metal; both are the project's checks, not sign-off's.

Not run
~~~~~~~

The kit's extra DRC rules, the stricter antenna deck that sign-off's help on
closing describes,
capture patterns for scan, and a gate-level run of the extra bench's
``overlap`` case, which sign-off's gate-level check does not take.
