Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw of run
``mutants_before`` (commit 124b75f) left four survivors in each part, eight
in all, as the record `Bench time`_ lists them. Five of them are answered
here: three by runs that fail on them, and two by arguments that no stimulus
within the interface sets them apart from the RTL. One of the three, the group
clock, was first answered by such an argument and is now caught by a check
that only the project's own bench runs. The two lost resets and the checker's
``starts`` are not part of this record.

.. _Bench time: bench_time.rst

=======  ======  ===========================================  ==================================
draw     number  mutant                                       answer
=======  ======  ===========================================  ==================================
all      9       BIST ``check_read`` stuck at 0               caught by ``bist_fault``
all      15      group 1 clock enable stuck at 1              caught by ``one_group`` (own
                                                              bench), see `Group clock`_
control  90      tracker ``read_position`` loaded on every    equivalent under the ring's
                 access (group 0)                             clock, see `Read position`_
control  99      log SRAM 1 ``read_done`` on every read       equivalent, see `Log read done`_
control  103     sequencer ``counting`` stuck at 0 in         caught by ``overlap``
                 ``superseded`` (group 3)
=======  ======  ===========================================  ==================================

A new test was seen to fail on its mutant by applying the change by hand to a
copy of the RTL outside the repository and running the bench built from it.
For the three arguments the same copies ran every bench run, and all passed,
which agrees with the argument but does not prove it. The group clock's copy
now fails the bench's group clock check.

BIST with a stuck cell
----------------------

The BIST compares a read word only in the cycle after ``check_read``, so with
``check_read`` stuck at 0 it never sets a result bit, and with fault-free
SRAMs nothing at the pins differs. The bench had no faulty SRAM.

The SRAM macros now have functional models of their own in
``tb/sram_macros.v``, which the sign-off configuration names as the macros'
models and ``make bench`` compiles instead of the kit's. They behave as the
kit's functional model does, and a run whose case folder holds ``fault.hex``
gives every macro of one size a stuck cell. The run ``bist_fault`` repeats the
``bist`` run with bit 37 of word 0x2A5 stuck at 0 in both log SRAMs, and
expects BIST result 0x300 and ``BIST_FAIL`` in the answers after the march
(``model/edge_cases.py`` sets them, as the reference model has no faults).
It is the bench's twelfth run.

On the copy with ``check_read <= 1'b0`` the run fails, and ``bist`` still
passes:

::

  ring frame 5 (cycle 32000, request 001600000000): answer 801600010000, expected 801600010300
  ring frame 6 (cycle 32700, request 001000000000): answer 801000000003, expected 801000000007

The same two mismatches appear on the unchanged RTL when ``fault.hex`` is
moved out of the case folder, so the run's verdict rests on the fault.

Overlapping bursts
------------------

A count ends early, as a framing error, when the gate opens again for the next
burst while the count runs (``superseded``). With ``counting`` stuck at 0 in
that term the count goes on. The gate opens again only after its fourth
counted edge, or after a hold, and with one device on the strobe the next
falling edge comes at least 20 ns after the fourth, so the fourth entry ends
the count one or more cycles before the new opening is seen. Two devices
driving the strobe at once can put two falling edges 4 ns apart, by the 2 ns
spurious pulse of one between the beats of the other.

The run ``overlap`` drives a burst on group 3 26 ns late and the next one,
with a spurious pulse, 52 ns early. The gate counts its fourth edge at the
second device's spurious pulse, 86 ns after the opening, and opens again at
the first device's last falling edge at 90 ns. Both reach ``clk`` in the same
cycle, nine cycles after the opening toggle, so the count has four entries
and an age of nine when the new opening ends it: a framing error. On the copy
with the mutant the count is framed instead, the first burst logs its lane
failures, and group 3 learns its arrival from it:

::

  log entry 0: a8000000ff0000000001d00000000000, expected 00000000000000001001d00000000000
  log entry 2: 00000000000000001001e00000000002, expected 3c000000080000000011e00000000002

and 13 more mismatches, where the unchanged RTL passes. The generator stops when
the fourth edge lies too close to the end of its cycle for the opening to be
seen in the same one (seen with the first burst 30 ns late), or when the model
does not predict both bursts as framing errors (seen with both bursts within
6 ns of their times). The bench's twelve
runs being taken, ``overlap`` stands in an ``[[extra_bench]]`` of the
sign-off configuration (the same testbench, with this run alone), which the
coverage and mutants checks run. At a release the extra bench does not count,
and this mutant is a survivor again.

Group clock
-----------

The mutant leaves group 1's clock running in every cycle. That clock drives
only the group's checker and tracker (with their own clock gates and the two
state SRAMs), so the mutant can change an output only through a register there
that changes in a cycle where the RTL's enable is low. In such a cycle the
enable's terms are all low:

- Checker: ``available``, ``read_half``, ``pending``, ``active``,
  ``beat_valid``, ``beat_last`` and ``result_valid`` are 0, and so are
  ``frame_open``, ``skip`` and ``decision``. Each register then loads its own
  value or a 0 it already holds, and the enables of its four clock gates
  (``jump``, ``take``, ``beat_valid`` and the center bytes') are 0.
- Tracker: ``clear_active``, the retire count, ``state_pending``,
  ``write_pending``, ``window_active``, the three access stages and both
  events are idle, and ``tap_read``, ``state_read`` and the window request are
  0. The issue is then NONE, the port registers load the 0s they hold, and
  every clock gate inside is closed.
- The state SRAMs see the extra edges with ``A_MEN`` low (and ``A_BIST_EN``
  low outside BIST), which neither write nor change the output register.

The exception is the five copies of the ring settings (``train_q``,
``track_q``, ``offset_q``, ``threshold_q``, ``window_q``), which load the
ring's registers at every edge and so follow them while the group is idle. They
are read only in the staging of a tap read (``data_kind`` TAP) and in the lane
update (``data_kind`` STATE), and in both the group clock ran in the cycle
before, because ``read_kind`` is not NONE there. Both designs then hold the
value the ring gave one cycle earlier. The mutant only spends power, and
sign-off's proof did not decide it within its minute on the whole chip.

The argument above still holds for the outputs, but the power is specified as
well: a group's gate opens only while the group has a burst in flight, a PRBS
step to make or a ring access. The bench now checks this, so the mutant is
caught without the argument.

Group clock check
~~~~~~~~~~~~~~~~~

``tb/group_clock_check.sv`` watches the root of each group clock and fails
the run on an edge in a cycle where its group is idle. The edges that the
specification allows are these:

=========================================  ================================================
cause                                      edges allowed
=========================================  ================================================
core reset and the state SRAM clear        from the reset to edge 65 after its release
command, group enabled at its acceptance   from the command's edge to ``Tpre + 60``
command, group disabled, ``A(g)`` is 0     ``Tpre`` to ``Tpre + 11``
command, group disabled, ``A(g)`` unknown  ``Tpre`` to ``Tpre + 18``
ring frame onto the group's state words    from its first ``ring_clk`` edge to 60 cycles
                                           after its last
BIST mode                                  every edge, and the run is not checked
=========================================  ================================================

An enabled group's bound is the one that the bench's idle flag already takes
for a burst's decision, update and log write. A disabled group takes part in
no burst and only steps its PRBS. That step comes no earlier than ``Tpre``,
because a seed written until then still applies to the burst. It is decided
with no strobe in the cycle after the window ends (``Tpre + 9`` while ``A(g)``
is 0, ``Tpre + A + 1`` and so at most ``Tpre + 16`` otherwise) and is loaded at
the edge after that. ``A(g)`` is taken as 0 until the group has been enabled
for a command or the case writes ``ARRIVAL``.

The RTL clocks a disabled group once a command, at ``Tpre + 11``, which is
the last edge allowed. With the bound one edge earlier, every command of
``one_group`` fails in groups 1 to 3. In back-to-back traffic the disabled
groups' windows join, so in ``one_group`` the check bites before and after the
traffic: groups 1 to 3 have 4,871 idle cycles, edges 66 to 3,873 and 7,474 to
the end cycle.

The check names the group clock by its RTL hierarchy, so it stands with the
other checks inside the design in ``tb/dut_checks.sv``, which ``make bench``
and ``make bench_random`` compile. Sign-off's bench, its gate-level runs and
the power runs build the bench without that file and do not run the check.
In every run that it checks, a group whose clock gave no edge, or that had no
idle cycle by the end cycle, fails the run, so a check that is not connected
cannot pass. Each run prints a line per group, for example in ``one_group``:

::

  group 1 clock: 495 edges, 0 of them in 4871 idle cycles

The mutant was applied by hand to a copy of the RTL outside the repository, as
group 1's enable tied to 1 in ``leveler_core``. The bench built from the copy
fails 11 of its 13 runs, all but ``bist`` and ``bist_fault``, and every
mismatch is from this check. ``make test_group_clock`` repeats the
``one_group`` run on that copy, from the patch in ``tests/cases/group_clock``,
and ``make ci`` runs it. In ``one_group``:

::

  2060.0 ns mismatch: group 1 clock edge 66 while the group is idle
  76140.0 ns mismatch: group 1 clock edge 7474 while the group is idle
  group 1 clock: 8676 edges, 4871 of them in 4871 idle cycles

On the unchanged RTL all 13 runs and ``resets_ring100`` pass, and so do
``one_group`` and ``resets`` from random starts 1 to 3.

Sign-off's mutants check still counts mutant 15 as a survivor, because its
bench leaves out the checks inside the design. At a release the catch of the
project's own bench does not count either.

Read position
-------------

The mutant loads ``read_position`` from ``tap_position`` at every issued
access instead of only at a tap read. The slot takes ``read_position`` three
cycles after its tap read, so the two designs differ only if another access
issues in the two cycles between and ``tap_position`` has changed by then.
``tap_position`` changes at the next queue entry's read event, so that event
must come one or two cycles after the previous one, and the entry must be
disabled for the group: an enabled entry issues its own tap read, which
overwrites ``read_position`` in the RTL as well.

Read events follow the entries' ``Tpre - 11`` in queue order, and commands are
accepted at least 12 cycles apart, so two read events one or two cycles apart
need a read latency and adjustment at least 10 cycles shorter for the later
entry, or for both against an earlier entry whose read event holds them back.
The group enable must also change between the two acceptances. That takes a
TIMING write and a CTRL write applied within 40 cycles (RL 47 and ADJ 3, then
RL 12 and ADJ 0). A frame takes 48 ring periods and the interface keeps
``ring_en`` low for 16 periods after it, so two writes are at least 64 ring
periods apart: 640 cycles at the interface's 10 MHz, and 64 in test mode,
where the ring takes ``clk``. Only a ring clock of about 6 ns or shorter would
show the mutant, so it is equivalent for every stimulus that the interface
allows, though not for every waveform at the pins.

Log read done
-------------

The mutant raises log SRAM 1's ``read_done`` at every read of either log SRAM,
as ``ren`` is shared and ``men`` picks the SRAM, and reloads its output
register from the macro's output then. The macro's output changes only at a
read of SRAM 1, which the RTL follows with the same reload, or at a BIST read.
Outside BIST the extra reload loads the value the register already holds.
After BIST the two can differ, but the register reaches the pins only through
``window_rdata`` in the cycle of the log's ``window_done``, which comes the
cycle after a reload from a read of SRAM 1 in both designs. The BIST reads the
macro's output directly. The mutant is equivalent.

Results
-------

Both runs are ``signoff run signoff/leveler.toml --only
lock,design,bench,mutants -j 3``, ``mutants_before`` at commit 124b75f and
``mutants_after`` at commit 1ef31de. The draw is the same in both.

=======================  ================  ================  ==================
figure                   before            after             after, bench alone
=======================  ================  ================  ==================
mutants, all modules     26 of 30          27 of 30          27 of 30
mutants, control logic   16 of 20          17 of 20          16 of 20
bench runs               11                12, and 1 extra   12
``rtl_simulation_s``     19.7 s            21.1 s
=======================  ================  ================  ==================

The last column is what binds at a release, where the extra bench does not
count. The mutants.csv rows of the two caught mutants:

::

  9,all,caught,test=bist_fault,rtl/sram_bist.sv:117: u_core.u_bist.check_read stuck at 0
  103,control,caught,leveler_tb.test=overlap,"rtl/burst_sequencer.sv:230: ... counting stuck at 0
      in 'counting & toggle_event[g]', in the logic of u_core.u_sequencer.group[3].superseded"

The survivors 15, 90 and 99 stay in sign-off's count, as its proof does not
decide them, and 15 stays there after the bench's group clock check as well.
The two lost resets (2 and 92) and the checker's ``starts`` (5) remain. The
sequencer's RTL change of release 1.1 moved the draw's line numbers: there log
SRAM 1's ``read_done`` is mutant 100, and the survivors of run ``release11``
are 2, 15, 90, 92 and 100, 28 of 30 and 17 of 20 caught.

With the group clock check in the bench, ``--only design,bench,mutants -j 4``
passes all three checks in 8.1 minutes (bench 229 s, mutants 483 s) with the
same draw and the same survivors as ``release11``: 28 of 30 and 17 of 20
caught, 93.3% and 85.0% by the design's own bench alone. Mutant 15 is drawn as
the first five terms of group 1's enable stuck at 1, which leaves the enable
at 1 as the copy above does:

::

  15,all,survived,,"rtl/leveler_core.sv:273: 'bist_mode | checker_busy | tracker_busy | tap_read[g]
      | frame_open[g]' stuck at 1, in the logic of u_core.group[1].group_enable"

Sign-off's gate-level check alone (``--only gatesim -j 3``, run
``gatesim_new``) passed 24 of 24 on the synthesized and final netlists of the
current layout build, with ``bist_fault`` passing from all four starts on
both, so the SRAM models take their fault in a netlist as well. That check
does not run the extra bench, so ``overlap`` was simulated on the RTL alone.
The coverage check alone (run ``coverage_new``) gives 97.8% of lines and 97.2%
of branches by the bench alone, against 97.6% and 97.0% in the full run
``full6``. The power check was not run. It now simulates the
SRAMs with the models of ``tb/sram_macros.v``, which behave as the kit's
functional model when no run gives them a fault.
