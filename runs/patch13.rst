Metal-only patch for a group disabled during traffic
====================================================

Release 1.3 changes one rule of the sequencer and carries the change into
release 1.2's layout in Metal1 to Metal5 alone, on the spare cells. This
record gives the defect, the failing run, the patch and what sign-off read
on the patched layout against release 1.2.

Defect
------

A burn-in host drops a byte group in the middle of a run by clearing its bit
of ``GROUP_EN``, for example when a socket column is taken out of test. In
release 1.2 the clear set the group's ``hold`` and cancelled its scheduled
release. The burst that was counting its entries was cut off, and each burst
in flight behind it, released and then cut by the hold of the one before,
was lost as well. Each was logged with a framing error or no strobe and set
the sticky flags and ``ALERT``, so a good device read as failing. The
interface specification stated that loss as the design's behaviour.

The specification now requires that a write of ``GROUP_EN`` flags nothing by
itself (Specification, Arming, hold and framing). Each burst keeps the
enables of its acceptance, so a burst accepted before a disable is checked
and logged in that group as if it were still enabled, and one accepted after
it is not checked there. This rule was chosen over dropping the bursts in
flight without a flag, because it needs no new state: the queue already
holds each burst's enables, and the group's hold already follows its last
enabled burst.

Failing run
-----------

The ``commands`` run gained a case that rotates the disabled group through
49 writes of ``CTRL``. Three groups stay enabled, each write after the first
enables one group and disables the next, and the last enables all four. Each
write meets back-to-back traffic of its own, and the board drives every
group for every command, a disabled one as well. Over twelve rounds the
commands move one cycle a round against the writes, so every group is
disabled and enabled at every cycle offset from a burst's acceptance to its
log write, at both ring delays that the model allows. The last command
accepted before each write and the first after it carry a bit error in both
changed groups, so the log shows which group checked them. The run's
existing case, which disables group 1 while a burst counts its entries, now
expects that burst and the three behind it to frame.

On release 1.2's RTL the run fails, as it must (``make bench RUN=commands``,
commit 78e005b with the sequencer of release 1.2):

::

  622705.5 ns mismatch: ring frame 344 (cycle 61896, request 001000000000): answer 8010001ff101, expected 8010001f2101 care ffffffffffff
  624411.2 ns mismatch: ring frame 345 (cycle 62067, request 001100000000): answer 8011000000a8, expected 801100000085 care ffffffffffff
  633164.0 ns mismatch: LOG_COUNT 168 against 133 expected entries, reading 149
  1861654.6 ns mismatch: log entry 20: 889000c0000000000400500000000039, expected 941fb800000000000200500000000043 care ffffffffffffffffffffffffffffffff
  ...
  commands     BENCH FAIL     9.2 s

``STATUS`` shows the sticky no-strobe flags of groups 0, 2 and 3 and
``ALERT``, which the model does not expect, and the log holds 168 entries
against 133. Entry 20 is tag 57, the burst that the existing case cuts, logged
with a framing error in group 1, and tags 58 to 60 follow it. Of the 85 bursts
of a disabled group in flight at the 42 writes that the run read back, 45
were logged with a framing error and 20 with no strobe. Every flag fell in
the group being disabled, and no other group's entry changed. With the
sequencer change below, the run and every other bench run pass.

RTL change
----------

One assignment in ``burst_sequencer`` (commit 7bbc417): ``hold_forced`` is
now ``force_hold[g]`` alone, without the term ``group_en_q[g] &
~group_en[g]`` that a clear raised for one cycle. The register
``group_en_q`` stays, since it also opens the copy and unit clock gates on a
change of the enables.

Changed logic
-------------

The new RTL, synthesized, has the same 7,325 registers under the same names
as release 1.2's netlist. The term fed ``release_cancel``, which reaches
each group's ``hold_q`` and ``release_pending`` and its group clock gate. In
release 1.2's netlist each group has that term as one product of an
AND-OR-invert gate (``sg13g2_a221oi_1``) whose output is the complement of
``release_cancel``: one input of the product comes from ``group_en_q``,
through a buffer in group 0, and the other from ``group_en`` through one
or three inverters. Tying the ``group_en_q`` input low removes the term and leaves
``release_cancel = force_hold | (hold_decided & ~hold_q)``, as the new RTL
has it. No spare gate is needed, only a low input for each of the four
gates, which the spare tie cells give.

Patch
-----

``make patch`` rebuilds release 1.2's layout from its commit (8b5478a) in a
folder of its own, and its final DEF equals release 1.2's to the byte. The
stage ``flow/patch.tcl`` then moves each pin onto the nearest spare tie cell
after checking which register drives the pin, and ``flow/patch_route.tcl``
reads the patched DEF, turns every other routed net into a special net with
the same shapes, and routes the eight touched nets. ``scripts/def_splice.py``
puts their wires into the patched DEF and leaves every other line as it was.

Release 1.3's changes to the RTL, the tests, the specification and the
layout set-up stand in ``eco/`` as patches on release 1.2's tree, and
``make patch`` applies them to a copy of 8b5478a in ``build/patch/src``. The
copy's own make synthesizes the netlist of record from the copy's RTL,
constraints and settings. The two patch stages source the copy's set-up and
constraints and take the tie list and signal layers from ``mk/patch.mk``.
The copy's final stage writes the netlists and parasitics, and the copy's
stream rules make the GDS. Nothing of the working tree's ``rtl/``,
``constraints/`` or flow settings is read, so the next release can change
them.

=====  ======================  ====  ==================  ================  ========
group  gate (place, um)        pin   pin left            spare tie cell    distance
=====  ======================  ====  ==================  ================  ========
0      ``_31856_``             A2    ``net13888``        spare_04_tielo_0  132 um
       (947.5, 1481.8)               (buffered
                                     ``group_en_q[0]``)
1      ``_32794_``             B2    ``group_en_q[1]``   spare_01_tielo_3  131 um
       (2055.8, 1137.8)
2      ``remap14240``          A2    ``group_en_q[2]``   spare_11_tielo_7  26 um
       (2185.9, 979.0)
3      ``_31851_``             B2    ``group_en_q[3]``   spare_00_tielo_0  71 um
       (2122.6, 1149.1)
=====  ======================  ====  ==================  ================  ========

Each tie cell is the spare tie cell nearest to the pin, by Manhattan distance
between the pins, and not taken by an earlier edit. Each already ties up to
eight inputs of its cluster's spare gates, and one more input on a constant
costs nothing. Group 0's gate stands beside group 0's lane columns, 1.1 mm
from the sequencer, so its nearest tie cell is in the cluster of group 0's
tracker. No spare gate or flop is used.

The router's session routed the eight nets in under 6 s and left no marker
(2 after its first pass), in 833 um
of wire and 128 vias on Metal1 to Metal5, and nothing on TopMetal1 or
TopMetal2. Four nets lost a pin and four gained one:

================================  ==================  ==================  ======================
net                               before              after               layers after
================================  ==================  ==================  ======================
``net13888``                      1,707.5 um, 26 via  236.4 um, 8 via     Metal3 to Metal5
``group_en_q[1]``                 76.5 um, 8 via      15.2 um, 7 via      Metal1 to Metal4
``group_en_q[2]``                 411.8 um, 14 via    71.3 um, 9 via      Metal2 to Metal4
``group_en_q[3]``                 107.0 um, 9 via     57.4 um, 10 via     Metal2 to Metal4
``spare_00_low_0``                37.1 um, 16 via     75.3 um, 30 via     Metal2 to Metal5
``spare_01_low_3``                26.9 um, 10 via     161.8 um, 20 via    Metal1 to Metal5
``spare_04_low_0``                56.3 um, 16 via     163.6 um, 34 via    Metal1 to Metal5
``spare_11_low_7``                25.7 um, 5 via      52.9 um, 10 via     Metal1 to Metal4
================================  ==================  ==================  ======================

Lengths are path lengths read from the DEF before and after, for the eight
nets alone. The DEF differs from release 1.2's only in these eight nets'
entries.

Sign-off
--------

``signoff/leveler_patch.toml`` holds release 1.3's design settings itself,
includes the locked limits, judges ``build/patch/flow``, and adds a frozen
table against release 1.2's final DEF, as ``make patch`` rebuilt it. Its
design JSON, which ``make patch`` writes from the copy's, its testbench
files, cell models and constraints lead into the copy. The bench runs from
the project's root and opens its cases in ``tests/cases`` there, which hold
the same files as the copy's.
The table keeps the base layers (every cell, its master and place, fill
included), the pins and the outline, and the wires and vias of TopVia1,
TopMetal1, TopVia2 and TopMetal2. Its equivalence check compares the patched
netlist with the new RTL's synthesized netlist, and its RTL check with the
new RTL. ``make patch_signoff SIGNOFF_FLAGS=--record`` in the release build
(run ``release13``, commit 51615e0) gave:

::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  OPEN  routing      5 of 6 items passed
  SIGNOFF OPEN leveler_patch (not signed off): 29 passed; open: routing;
  not applicable: rebuilt, levels, faults, record

=================  =====
frozen figure      value
=================  =====
cells added        0
cells removed      0
cells resized      0
cells moved        0
nets rerouted      8
=================  =====

Timing in ns, sign-off's worst slack of each mode and corner on release
1.2 (run ``release12``) and on the patched layout (run ``release13``):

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

The patch moves no worst slack by more than 0.3 ps: setup at slow rose
from +1.0981 to +1.0984 ns, and the BIST mode's setup at typical fell from
+3.0917 to +3.0915 ns. Group 0's buffered
``group_en_q`` net lost 1.47 mm of wire, and the total wire length fell from
4,862.7 mm to 4,861.1 mm. Full-load power is 23.956 mW against 23.956 mW.

Rebuild from eco/
-----------------

With release 1.2's base of run ``release13`` in place, ``make patch
LAYOUT_THREADS=4`` built the patched layout again from the copy in 16.4
minutes, of which the fill took 15.8, the three layout sessions 20 s and the
copy's synthesis 8 s. A second call found every stage current and ran
nothing.

========================  ====================================================
output                    against run ``release13``
========================  ====================================================
``6_final.def``           equal to the byte
``synth/leveler.v``       equal to the byte
``6_final.gds``           equal but for the time stamps of its 356 library
                          and cell header records
========================  ====================================================

``signoff run signoff/leveler_patch.toml -j 4 --only
design,bench,equiv,rtl,frozen`` took 5.4 minutes and gave the same verdicts
and figures as run ``release13``:

::

  PASS  design       14 of 14 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 61 s
  PASS  frozen       7 of 7 items passed, 69 s
  PASS  bench        20 of 20 items passed, 72 s
  PASS  rtl          7 of 7 items passed, 322 s

Not run
-------

- The project's scan shift, delay line, four-state reset and gating checks
  (``make checks``) and ``make clock_tree`` read the full flow's folder and
  were not run on the patched layout. Its cells, scan chains, delay lines and
  clock tree are release 1.2's, on which they passed: the frozen check holds
  every cell and place, and no net of a delay line or the tree is among the
  8 that changed. One of them, ``net13888``, also links the scan chain into
  ``drops[7]``; its connection to that flop stayed, its wire was routed anew,
  and sign-off timed it in the shift mode.
- The bench's own group clock check and the vote-to-tap check run on the
  RTL only, as before.
- ``make test_patch`` (the patch refusing a pin whose register differs) runs
  outside CI, since it needs release 1.2's database. ``make test_def_splice``
  and ``make test_eco_apply`` run in CI.
- The full ``make patch_signoff`` was not run on the copy's build, so its
  timing, power, drop, DRC and LVS figures are those of run ``release13``,
  whose DEF is the same.
- The ``commands`` run's writes land 2 to 6 cycles after their frame, as the
  ring's synchronizers allow, and the commands inside that window carry no
  bit errors, so whether each of them is checked is not probed.
