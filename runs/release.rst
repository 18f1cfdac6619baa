Release 1.0
===========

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
--------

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
--------------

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
-------

The kit's extra DRC rules, the stricter antenna deck that sign-off's help on
closing describes,
capture patterns for scan, and a gate-level run of the extra bench's
``overlap`` case, which sign-off's gate-level check does not take.
