SRAM models against the kit's
=============================

The bench, sign-off's bench, gate-level and mutants checks and the power runs
simulate the SRAMs with the project's models in ``tb/sram_macros.v``, which
until now had been compared with the kit's functional models by reading only.
``tests/sram_lockstep_tb.sv`` now runs both sizes, 64x64 and 1024x64, with the
project's model and the kit's model side by side on the same pins, in four
states, and compares ``A_DOUT`` twice in every cycle. Both sizes match in every
cycle of every run below, and a project model with a one-line fault fails.

Testbench
---------

The kit's model is its functional view (``FUNCTIONAL`` defined): the size's
wrapper and the shared behavioral core, compiled from the kit's files. Only the
wrappers are copied into the build folder, with their module names prefixed
by ``kit_``, because the project's models take the same names. The project's
stuck cell stays off, as no ``+test`` plusarg names a case folder.

``A_CLK`` is the testbench clock of 10 ns and ``A_BIST_CLK`` the same clock
2.5 ns later, so the two ports' edges are told apart. The inputs change on the
falling edge of ``A_CLK``. The output is compared 1 ns after the ``A_CLK``
edge, where a BIST access must not have acted yet, and again after both
edges. Each size draws its traffic from its own generator, seeded from
``+seed`` and the size, so a seed repeats a run exactly in any simulator.

The traffic runs in phases of 1 to 48 cycles. Each phase draws:

==================  ===============================================================
drawn               choices
==================  ===============================================================
access density      every cycle (back to back), half the cycles, a tenth, none
address range       the whole macro, a window of 2 to 16 words at a random base,
                    the first and last four words, one word
operation mix       read-heavy, write-heavy, even; each access a read, a write or
                    a write-through
bit mask            all ones, all zeros, random, whole bytes, one bit, sparse
data                random, all zeros, all ones
BIST select         a change of ``A_BIST_EN`` at the phase's start, one phase in four
==================  ===============================================================

An idle cycle either holds the selected port's memory enable low with its
read and write enables drawn, or enables the memory with neither. The port
that is not selected gets random pins, its memory enable included, and
``A_DLY`` is drawn in every cycle. The datasheet allows no access in the cycle
before and the cycle after ``A_BIST_EN`` changes and asks for both memory
enables low then, so the traffic holds ``A_MEN`` and ``A_BIST_MEN`` low at
those two edges. This also keeps every access away from the edge that the
clock multiplexer can make when ``A_BIST_EN`` changes while the two clocks
differ.

A run fails if any class of the table, a write of a partial mask, a read of a
wholly written word, an enable on the port not selected, an undefined output
bit or at least two BIST select changes did not occur in either size.

Undefined data
--------------

The datasheet's timing diagram shows ``A_DOUT`` unknown before the first read
and a word unknown before its first write, and the kit's model gives X there,
bit by bit through the mask. The testbench therefore keeps its own copy of
each macro from the datasheet's operation table, with a mask of the bits
written since the start. Each comparison makes two checks:

- The project's output must equal the kit's in all four states (``!==``), so
  an X is compared as a value, and a 0 where the kit gives X is a mismatch.
- The kit's output must equal the copy in every written bit and be X in every
  other bit.

The second check keeps the first honest: it fails if the kit's model leaves a
written bit unknown or defines a bit that the datasheet leaves undefined. No
difference was hidden or excused. The undefined bits are counted, and make up
0.7% of the comparisons of the 64-word macro and 12% of the 1024-word one at
seed 1.

Results
-------

``make sram_lockstep`` runs 100,000 cycles of each size (``SRAM_CYCLES``) at
seed 1 (``SRAM_SEED``) and prints the traffic counts and the verdict ``SRAM
PASS`` or ``SRAM FAIL`` with the sizes that failed, after at most eight
mismatch lines a size. A mismatch counts one comparison, so two a cycle.

=======  =========  ===========================  =================  ==============
seed     cycles     defined / undefined bits     mismatches         time
                    compared, 1024x64            (kit, datasheet)
=======  =========  ===========================  =================  ==============
1        100,000    11,292,930 / 1,507,070       0, 0               0.8 s
2        100,000    11,324,087 / 1,475,913       0, 0               0.8 s
3        100,000    11,285,617 / 1,514,383       0, 0               0.8 s
1        1,000,000  126,443,596 / 1,556,404      0, 0               1.1 s
=======  =========  ===========================  =================  ==============

At seed 1 the 64x64 macro sees 18,564 reads, 11,632 writes and 8,655
write-throughs (13,543 of these under a partial mask), 20,102 functional and
18,749 BIST accesses, 29,702 accesses back to back and 1,025 changes of
``A_BIST_EN``, and the 1024x64 macro about as many. The times are those of the whole make target, build included.
``make ci`` runs both targets.

Bad case
--------

``make test_sram_lockstep`` applies
``tests/cases/sram_lockstep/write_through_old.patch`` to a copy of
``tb/sram_macros.v`` in the build folder, so that a write-through returns the
old word instead of the merged one, and must see the run fail:

::

  126.0 ns 64x64 cycle 11 before the BIST edge, functional write-through address 60: project xxxxxxxxxxxxxxxx kit xxxxxxxxxxXxxxxx
  64x64: 12704887 defined and 95113 undefined output bits compared, 50375 mismatches with the kit, 0 of the kit with the datasheet
  1024x64: 11292930 defined and 1507070 undefined output bits compared, 50460 mismatches with the kit, 0 of the kit with the datasheet
  SRAM FAIL 64x64 1024x64

Five more faults, each applied by hand to a copy of the project's model
outside the repository, failed both sizes: the BIST port clocked by
``A_CLK``, the mask inverted for the new data, the functional memory enable
used in BIST mode, a read without the memory enable, and the functional
address with its lowest bit inverted. The same write-through fault applied to
copies of both the project's model and the kit's core gave 0 mismatches with
the kit and 50,375 and 50,460 with the datasheet's copy, so the second check
fails on its own. A run without the kit's wrappers stops at the build with no
verdict and fails.

Not checked
-----------

- Timing: the kit's timing checks and output delays are off in its functional
  view, and neither model has a delay.
- Accesses in the cycles around a change of ``A_BIST_EN``, which the
  datasheet forbids, and unknown or changing inputs within a cycle.
- ``A_DLY``, which neither model uses.
- The project's models in two states, as Verilator runs them in the bench,
  where an unwritten word reads as a drawn value rather than X.
