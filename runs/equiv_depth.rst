Base logic across the log depth parameter
==========================================

The log's depth is now one RTL parameter, ``LOG_DEPTH``, set from the
``LEVELER_LOG_DEPTH`` define of the configuration's design file, so that the
same sources build the base (1,024 entries) and ``leveler_log2k`` (2,048
entries). The base must keep the released logic. Its synthesized netlist
before the parameter (commit 68fa056) was compared with the one after it by
the equivalence checker, and the two netlists were also compared as files.

Comparison
----------

Both netlists are the base configuration's, from ``design.json`` with the
functional constraints, synthesized with 4 threads. The earlier one is
synthesized by the make of an export of 68fa056, so the comparison needs no
checkout of its own::

  make synth SYNTH_THREADS=4
  make equivalence_commit EQUIV_COMMIT=68fa056

The checker compares the two whole netlists, pads and SRAMs included, register
by register from the first frame, with no input held. Only a proved result
passes, and an undecided one fails. The run ended with::

  EQUIV_COMMIT PASS: build/flow/synth/leveler.v equals the netlist of 68fa056

The two netlist files are also equal to the byte, because every term that the
depth adds folds away at 1,024 entries (the write's wait, the BIST's idle
cycle and its longer compare, the upper half of the ``LOG`` window).

The bad case, ``make test_equivalence_commit``, compares the netlist at
``HEAD`` with a copy of itself whose ``sts_fail`` and ``sts_alert`` pads are
swapped. It fails as it must, with a difference at both outputs and
``EQUIV_COMMIT FAIL``. The checker's own lines of both runs are in
``tools/log_excerpts.rst``.

Synthesis of both depths
------------------------

The derivative was synthesized once with ``make CONFIG=leveler_log2k synth
SYNTH_THREADS=4``, with its design file's define, its log SRAM and both of its
constraint files.

==============================  ========  =========  ==================  ==============
netlist                         cells     registers  log SRAMs           area (um2)
==============================  ========  =========  ==================  ==============
base, 68fa056                   39,383    7,325      2 of 1024x64        2,751,920.7
base, with ``LOG_DEPTH``        39,383    7,325      2 of 1024x64        2,751,920.7
``leveler_log2k``               39,323    7,336      2 of 2048x64        3,207,253.0
==============================  ========  =========  ==================  ==============

The derivative's 11 more registers are the count's and the addresses' upper
bits (three), the fail log's longer read pipeline (one) and each log SRAM's
second read stage (two), and the BIST's idle flag and its longer compare
(five). Its cell count is 60 lower, a difference of mapping. In its
netlist the 128 data outputs of the two log SRAMs drive only the D pins of
the ``dout`` registers in ``sram_log``, so the log read's multicycle covers
every path that starts at them.

Not checked
-----------

The derivative has no earlier netlist to be compared with, so its logic rests
on the bench. Neither configuration was placed or timed in layout here.

Release build
-------------

In the release build of 2.0 (commit 6270a6b, fresh clone), the same check ran
against commit 44ad98b, the tree before any change for the derivative, whose
RTL, constraints and synthesis script are those of 68fa056::

  make equivalence_commit EQUIV_COMMIT=44ad98b

and ended with ``EQUIV_COMMIT PASS: build/flow/synth/leveler.v equals the
netlist of 44ad98b`` (39,383 cells, 7,325 registers). The base's netlist at
6270a6b is also equal to the byte to release 1.4's synthesized netlist. The
derivative's wrapper now names both log SRAMs in its code, the 2048x64 under
the ``LEVELER_LOG_2048`` define, and its read wait clears on the core reset;
the derivative synthesizes to 39,323 cells and 7,336 registers.

