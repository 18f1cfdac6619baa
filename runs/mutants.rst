Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The draw of run
``mutants_before`` (commit 124b75f) left four survivors in each part, eight
in all, as the record `Bench time`_ lists them. Five of them are answered
here: two by new runs that fail on them, three by arguments that no stimulus
within the interface sets them apart from the RTL. The two lost resets and
the checker's ``starts`` are not part of this record.

.. _Bench time: bench_time.rst

=======  ======  ===========================================  ==================================
draw     number  mutant                                       answer
=======  ======  ===========================================  ==================================
all      9       BIST ``check_read`` stuck at 0               caught by ``bist_fault``
all      15      group 1 clock enable stuck at 1              equivalent, see `Group clock`_
control  90      tracker ``read_position`` loaded on every    equivalent under the ring's
                 access (group 0)                             clock, see `Read position`_
control  99      log SRAM 1 ``read_done`` on every read       equivalent, see `Log read done`_
control  103     sequencer ``counting`` stuck at 0 in         caught by ``overlap``
                 ``superseded`` (group 3)
=======  ======  ===========================================  ==================================

A new test was seen to fail on its mutant by applying the change by hand to a
copy of the RTL outside the repository and running the bench built from it.
For the three arguments the same copies ran every bench run, and all passed,
which agrees with the argument but does not prove it.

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
decide them. The two lost resets (2 and 92) and the checker's ``starts`` (5)
remain. The sequencer's RTL change of release 1.1 moved the draw's line
numbers: there log SRAM 1's ``read_done`` is mutant 100, and the survivors of
run ``release11`` are 2, 15, 90, 92 and 100, 28 of 30 and 17 of 20 caught.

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
