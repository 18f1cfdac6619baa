Checker start, seed choice and the top-layer stand-in
=====================================================

Four faults against the specification were mended in one change, and both
configurations were laid out again from synthesis on the mended RTL (release
2.1). Two faults were in the RTL, one in the delay cell's simulation model and
one in the way the top-layer stand-in check was run.

Causes and fixes
----------------

A burst's first entry. The sequencer counts a burst's entries from the FIFO's
synchronized write pointer as it stands in the toggle's cycle, and passes the
toggle to the checker one cycle later as ``frame_open``. The checker took the
burst's first entry from the pointer of that later cycle and read and
discarded every entry before it. An entry that arrived in the cycle after the
toggle, such as the preamble's entry after a strobe pulse whose delayed falling
edge came one cycle before it, was counted by the sequencer and discarded by
the checker. The checker then held three of the burst's entries at the
decision, completed the burst with the next burst's first entry, and stayed
one burst out of step for the rest of the run. The sequencer now sends the
index of the count's first entry with ``frame_open``, the checker takes it as
the burst's boundary, and an entry at that index that could be read in the
cycle of ``frame_open`` waits one cycle, rather than being read for an earlier
burst or discarded (commit a52e8f2).

The burst that takes a seed. A seed write marked the oldest burst of the
group whose window had not passed when the write arrived. The checker copied
the burst's seed flag one cycle after the toggle, so a write in the toggle's
own cycle marked the burst after its flag had been taken and no burst used the
seed. The checker also read the seed's value only at the first beat, so a
second write between the toggle and the first beat gave its value to two
bursts. The flag that goes with ``frame_open`` or ``skip`` now includes a
write in the window event's cycle, and the sequencer takes the seed's value in
that same cycle into a register of its own per group, from which the checker
starts (a52e8f2). The specification's Expected data states the rule.

The delay cell model. ``now_ps()`` converted the simulation time with
``$rtoi``, which gives 32 bits, so the time in picoseconds wrapped after
2.147 ms and every later edge stopped the run as overtaking the one before.
It now converts to 64 bits (e97d965). The bench's other ``$rtoi`` calls count
clock cycles or ring edges, which stay far below 2^31.

The top-layer stand-in. The routing check's top-layer item counts the 60
signal ports' bond pads on TopMetal2 as wiring, and its pending row excuses the
whole item, since a key names a check's item and not its nets. The project's
stand-in, the floorplan check's wire test, ran on a routed DEF only in the
patch flow of release 1.3. ``scripts/check_floorplan.py --wires`` now checks
the signal wires of a routed DEF alone, ``make check_routed`` runs it on the
final DEF, and ``make signoff`` runs it after the sign-off command in each
configuration, so a signal wire above Metal5 fails the target (f25579a).
``tests/cases/top_wire.py`` in ``make test_check_floorplan`` gives it a DEF
with one wire on TopMetal1, which it rejects.

Tests
-----

Each fault has a test in the project's own testbench that fails on the
design before its mend and passes after it. The bench runs stand in the
extra bench of both sign-off configurations, since the design files' twelve
runs are taken, so ``make bench`` and sign-off's coverage and mutants run
them in both configurations.

=====================  ===============================================  ===============================================
test                   before the mend                                  after
=====================  ===============================================  ===============================================
``early_pulse``        5fea9a0: 25 mismatches, ``LOG_COUNT`` 19         a52e8f2: BENCH PASS, 0.5 to 0.7 s in each
(strobe kind 4)        against 25, one command dropped                  configuration
``seed_race``          5fea9a0: 13 mismatches, ``LOG_COUNT`` 13         a52e8f2: BENCH PASS, 0.4 s in each
                       against 6                                        configuration
delay model ``late``   5fea9a0's model: stops at 2,200,010 ns           e97d965: MODEL PASS
                       ("an edge overtakes the one before it")
``top_wire``           before f25579a the check had no wire test on     f25579a: rejects ``net _00001_ is routed on
                       a routed DEF, and ``make signoff`` ran none      TopMetal1``
=====================  ===============================================  ===============================================

Lines from ``early_pulse`` on 5fea9a0::

  ring frame 15 (cycle 3401, request 001100000000): answer 801100000013, expected 801100000019
  log entry 1: 0000003100000020000a100000000003, expected 0000006000000080001e100000000003
  expected log entry (tag 27) is missing

and from ``seed_race`` on 5fea9a0::

  log entry 1: 000000ec000000ff0001500000000005, expected 00000009000000040009500000000009
  log entry 6 (tag 10) was not expected: 0000004d000000ff000150000000000a

``early_pulse`` places the pulse's falling edge 6.5 to 8.9 ns into a cycle in
five sequences, so that the preamble's entry reaches ``clk`` in the cycle
after the toggle. In four the next burst comes 16 cycles later. In the fifth
the traffic is back to back and the next burst is lost with a framing error,
which brings the old checker back into step, so that sequence alone does not
show the fault. ``seed_race`` depends on the ring applying a register write
exactly four cycles after its record's cycle, which follows from the ring's
handshake logic; a change there makes the run fail rather than pass.

Layout
------

Both configurations were laid out from synthesis on the mended RTL, with the
outlines, pads and settings of releases 1.4 and 2.0, in this checkout's build
folder, which started empty. Two faults were found and mended on the way.

==============================  ================================  ==============================================
fault                           cause                             fix
==============================  ================================  ==============================================
base: log SRAM 0 ``A_CLK``      the tree stage hung the advanced  ``CLOCK_ADVANCE_REACH`` 300 um in the flow
slew 1.287 ns at slow (limit    clock pin on a buffer across its  settings for both configurations (the
0.595 ns), sign-off             macro, as it had in the           derivative's own setting before); the base
``electrical`` in every mode    derivative before release 2.0     was run again from the tree stage (56e6285)
base: functional hold -0.148    the shift-mode stage's load and   a scripted ECO stage, ``flow/eco_hold.tcl``,
ns at fast, BIST address        slew repair rebuffered the net    times the routed database in the functional
register to log SRAM 0's        after the functional rounds had   mode and repairs hold below the margin on the
``A_BIST_ADDR[7]``              padded it, and that stage times   routed wires (6523281): 36 cells new, resized
                                scan shift alone                  or moved in the base, none in the derivative
==============================  ================================  ==============================================

The derivative's hold after the shift-mode stage was +0.126 ns, above the
margin, so the new stage changed nothing there, and its final DEF is equal to
the byte to the one that sign-off had judged before the stage existed. Its
stream was written again from that DEF; the stream carries its write date,
so its checksum differs, and the derivative's ``--release`` run judged the
new stream.

The flow's own figures after the last stage, functional mode (the rows
``checker base`` and ``checker log2k`` of the run table):

==================  =========  =========  ==============  ================  =====
configuration       WNS (ns)   hold (ns)  overflow        area (um2)        DRC
==================  =========  =========  ==============  ================  =====
``leveler``         +0.825     +0.125     129 edges       1,919,213 (48%)   0
``leveler_log2k``   +1.770     +0.126     105 edges       2,376,565 (48%)   0
==================  =========  =========  ==============  ================  =====

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in each configuration (run
``release21``) at commit 6523281, with the record rows of runs/signoff.csv::

  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN leveler_log2k (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item in both is the top-layer 'tool:' row::

  OPEN  routing      5 of 6 items passed
          fail top_layer: 60 nets above Metal5: bist_mode on TopMetal2 at 2705.000 1145.000 um,
          clk on TopMetal2 at 1335.000 2541.000 um, ... and 55 more

and ``make check_routed``, which ``make signoff`` runs after the sign-off
command, found no signal wire above Metal5 in either::

  leveler:        check_floorplan: 51683 of 51683 nets have wires, layers Metal1, Metal2, Metal3, Metal4, Metal5
  leveler_log2k:  check_floorplan: 51474 of 51474 nets have wires, layers Metal1, Metal2, Metal3, Metal4, Metal5

Sign-off's figures, on its own parasitics, against the last release of each
configuration:

=======================================  =================  =================  =================  =================
figure                                   ``leveler``        ``leveler``        ``leveler_log2k``  ``leveler_log2k``
                                         1.4                2.1                2.0                2.1
=======================================  =================  =================  =================  =================
setup func and bist / shift, slow (ns)   +0.853 / +4.383    +0.963 / +4.037    +1.832 / +3.475    +1.845 / +4.519
hold, every mode, fast (ns)              +0.053             +0.112             +0.066             +0.114
hold cells                               844                1,703              1,834              1,981
mean ``clk`` latency, slow (ns)          2.656              2.875                                 2.949
``clk`` arrival spread, slow (ns)        0.610              0.211                                 0.310
clock network power (mW)                 6.14               6.29               6.10               6.31
total power, full load (mW)              24.53              24.68              24.31              24.56
synthesized cells                        39,359             39,259             39,299             38,879
spare clusters                           20                 20                 19                 20
=======================================  =================  =================  =================  =================

The hold cells rose in both configurations, most on functional data paths in
the routed ECO stage (968 of 1,703 in the base, against its 463 on SRAM
inputs there); the SRAM inputs take delay cells where the 300 um bound keeps
a clock pin from being advanced. The cause of the rise on functional data
paths was not found in this change. The base's added setup in ``func`` and
its 0.35 ns less in ``shift`` come with the new placement; the worst setup
in ``shift`` is the DQ lines' 40 ns bound, met by 4.037 ns.

The ``--release`` run of each configuration gave SIGNOFF FAIL with 29 passed
and only ``routing`` failed, on the same row; ``record`` passed.

What failed or went unchecked
-----------------------------

- The first base sign-off, on the layout before the advance bound, failed
  ``electrical`` on log SRAM 0's clock slew and was stopped once that was
  read; the base was laid out again from the tree stage.
- Both record runs read the pending row's earlier text; the row's key, and
  so the verdict, is the same.
- The layouts were built in this checkout, whose build folder started empty.
  A fresh clone of a5cdd4c (layout inputs equal to 6523281's) gave both
  netlists and both final DEFs equal to the byte; its streams were not
  written (the fill was stopped), since a stream carries its write date.
- The strict antenna deck (``make antenna_strict``) was not run on these
  layouts.
- The derivative's 2,048-word SRAM has no model in ``make sram_lockstep``,
  as before.
