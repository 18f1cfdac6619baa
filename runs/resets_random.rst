Resets from a random start state
================================

The resets run places every reset at its minimum length of 400 ns (40 core
cycles) in each cycle of a ring transfer and of a burst's FIFO transfer, with
an access in the first cycle after each reset, and the bench can now start
every flop, memory and bench variable at a random value. Every run passes from
three random starts. The ring transfer part also passes at the interface's
100 ns ring clock, where one transfer takes 50 core cycles. The vote-to-tap
interval is measured on every tap step and is at most 4 cycles against the
limit of 7.

Stimulus
--------

The case generator builds the resets run in five parts, in this order. Every
reset is 40 cycles long, and the ring clock runs at the bench's 20 ns.

=====================  ==============================================  ==========================================
part                   resets                                          access after each reset
=====================  ==============================================  ==========================================
ring transfer          ``ring_rst_n``, ``rst_n`` and both, each at     a read of ``STATUS``, compared in full
                       the 24 cycles from the one in which the ring
                       clock sees ``ring_en`` low (72 resets)
ring reset in traffic  ``ring_rst_n`` among bursts of groups 0 and 1   a frame that shifts in from the first
                                                                       ``ring_clk`` edge after the release
core reset in traffic  ``rst_n`` six bursts before the end of a        commands at edges 0, 65 and 66 and a
                       stream                                          frame refused during the clear
both in traffic        both, likewise                                  a command at edge 0 and a frame from the
                                                                       first ``ring_clk`` edge
FIFO transfer          ``rst_n`` alone and with ``ring_rst_n``, each   a command at edge 0, then a read of log
                       at the 21 cycles from a burst's expected        entry 0
                       preamble (42 resets)
=====================  ==============================================  ==========================================

Edge 0 is the first edge that samples ``rst_n`` high, where a command is
ignored. A probe on the ring handshake showed that one transfer takes 16
core cycles: the request rises with the edge that sees ``ring_en`` low
(4,114.7 ns) and the ring side sees the acknowledge fall again at 4,274.7 ns.
The 24 offsets cover that and a few cycles after. The frame that a reset
meets can be applied or not, and its answer is lost or refused, so only its
address is compared, which both kinds of answer carry. These frames are
reads of ``ID``, which change nothing.

In the FIFO part the burst that the reset cuts reads its last beat out of
the FIFO 12 or 13 cycles after its expected preamble and writes its state
back at 16 or 17, so the 21 offsets reach past the write-back. A core reset
clears the log count but leaves the log SRAMs, so each step reads word 2 (the
fail masks) of entry 0 after the clear. That entry belongs to the first burst
after the previous clear, whose lanes still train from tap 0, and the model
predicts its several failing lanes exactly. The run grows from 273 to 661 us
and has 117 resets.

Ring clock of 100 ns
--------------------

The ring transfer part was run once more at the interface's 100 ns ring
clock, as a case of its own (``resets_ring100``) that the same generator
builds from the same part with the ring period and the number of offsets as
parameters. The same kind of probe, a bind on the ring's handshake signals in
a bench build outside the repository, shows that a transfer now takes
50 core cycles, five ring periods. In the first undisturbed transfer the
request rises with the edge that sees ``ring_en`` low (13,404.7 ns), the
core raises the acknowledge at 13,460.0 ns and drops it at 13,730.0 ns, and
the ring side sees it fall at 13,904.7 ns. All 226 transfers that no reset
met took exactly 500 ns. The 58 offsets cover the 50 cycles and 8 after, as
the 24 offsets cover the 16 cycles at 20 ns.

================================  ==================  ===================
figure                            ``resets``          ``resets_ring100``
================================  ==================  ===================
ring period                       20 ns               100 ns
transfer, request to idle         16 cycles           50 cycles
offsets a reset kind              24                  58
resets                            72 in this part     174
frames of this part               144                 354
simulated time                    661 us, whole run   2,508 us
bench run                         pass, 2.8 s         pass, 5.2 s
random start, seeds 1 to 3        pass                pass, 3.5 to 4.8 s
================================  ==================  ===================

The records are 700 cycles apart at 100 ns, so the part alone simulates
almost four times as long as the whole ``resets`` run. It runs with ``make
resets_ring100`` and stays out of sign-off's runs and ``make ci``. The run
time is that of the run alone, after the bench was built (74 s with three
threads). Its 174 resets are more than the testbench's reset table held,
which now takes 256. With that change ``make bench`` passes every run, and
sign-off's design and bench checks (``--only lock,design,bench -j 3``) pass
14 of 14 and 20 of 20 items.

Random start
------------

``make bench_random SEED=N`` builds the bench with Verilator's
``--x-initial unique`` into ``build/bench_random`` and runs it with
``+verilator+rand+reset+2 +verilator+seed+N``, so every flop, SRAM word and
uninitialized bench variable starts at a value drawn from the seed. The seed
also draws the board's jitter.
``RANDOM_RUNS`` (the resets run by default) or ``RUN`` selects the runs.
``make ci`` runs the resets run with seeds 1, 2 and 3 in one step, which took
76 s with two build threads, most of it the build. Sign-off's bench check
builds without these flags, as before.

=================================================  ========  ====================
run                                                seeds     result
=================================================  ========  ====================
all eleven runs, random start                      1, 2, 3   pass
resets, random start, first stimulus (16 FIFO      1 to 3    pass
offsets)
resets, random start, final stimulus               1 to 3    pass
resets in sign-off's bench check                   none      pass, 2.4 s, 661 us
all runs in sign-off's bench check                 none      pass, 23.1 s
=================================================  ========  ====================

The bench time is ``rtl_simulation_s`` of ``signoff run signoff/leveler.toml
--only lock,design,bench -j 2`` at commit 4ba164d, against the aim of 40 s. A
run of the same check with the 16 FIFO offsets gave 20.5 s, and the
difference lies mostly in the machine's load.

Vote to tap
-----------

The bench measures the interval itself in ``tb/vote_tap_check.sv``: from the
edge at which the last beat of a framed burst leaves the FIFO (the checker's
read of beat 7) to the edge at which the tracker's tap register loads the
updated word. The interval counts only where the word's tap code changes for
some lane. A run fails on an interval above 7 cycles or an update with no
burst read out, and prints ``FIGURE vote_to_tap_cycles`` with the worst
interval seen. The group clocks are gated, so the interval is taken in time.

==========  =========  =====
run         tap steps  worst
==========  =========  =====
train_fast  820        3
train_slow  777        4
commands    4          3
ring_state  2          3
resets      428        3
==========  =========  =====

These are the figures of ``make bench``. The seed of a random start also
reseeds ``$urandom``, which draws the board's jitter, so the training runs
make one or two tap steps more or fewer from seed to seed (775 to 820), with
the same worst intervals.

At the slow corner a state read can wait a cycle behind the next burst's tap
read, which gives 4. The check replaces the former proxy, a write-back within
six cycles of a read of the same position. A copy of the RTL outside the
repository with the tracker's state read delayed by five cycles fails
train_fast with 820 mismatches, all of them of this kind:

::

  12990.0 ns mismatch: group 0 tap step 8 cycles after the last FIFO read, limit 7
  FIGURE vote_to_tap_cycles 8
  BENCH FAIL

The bench before this change passed the same copy in train_fast, train_slow
and commands, because the delayed read moves the write-back with it.

Checks inside the design
------------------------

The vote-to-tap check and the two SRAM properties (no SRAM enabled while the
chip is idle, at most four accesses to a state SRAM within one burst slot)
read signals that no port shows: the checker's FIFO reads, the tracker's tap
register and the SRAM enables. They stand in ``tb/dut_checks.sv``, which
names them by hierarchical reference and which ``tb/sram_binds.sv`` binds to
the bench top. ``make bench`` and ``make bench_random`` compile both files.
Sign-off's bench check cannot include them, as its design check rejects every
reference into the design:

======================================  ===============================================================
form                                    sign-off's answer
======================================  ===============================================================
the module instantiated in the bench    ``FAIL design``, item bench/inside: "22 places where the bench
top, its files in design.json           reaches inside the design: tb/dut_checks.sv:9 dut.u_core, ..."
an ``[[extra_bench]]`` of the same top  ``PASS design``, ``PASS bench`` with the same 11 runs (19 of 19
with the bind and one run               items), which neither reads nor runs the extra bench
the same, ``--only coverage``           ``PASS coverage``. The extra bench is built and its run passes
                                        with ``FIGURE vote_to_tap_cycles 4``, and the notes say that
                                        only the design's own bench counts at a release
======================================  ===============================================================

An extra bench therefore brings these checks into sign-off's coverage and
mutants checks, but not into its bench check and not at a release. It is not
part of this change, as it adds a run to every mutant.

Lost resets among the mutants
-----------------------------

Sign-off's mutants check leaves two lost resets as survivors, the sequencer's
decision pulse and the checker's ``beat_valid``. Each was applied by hand to
a copy of the RTL outside the repository, as a register that keeps its clock
and data and loses its asynchronous reset (all four decision bits, and
``beat_valid`` in every group). Neither is caught from a random start:

===============================  ============================================  ======
mutant                           runs                                          caught
===============================  ============================================  ======
decision pulse without reset     resets, seeds 1 to 5 (first stimulus) and 1   no
                                 to 3 (final), all other runs at seed 1
``beat_valid`` without reset     likewise                                      no
===============================  ============================================  ======

A probe in a build with both mutations shows why. The random start sets both
registers, and the first ``clk`` edge clears them while the core reset is
still asserted (seed 1, ``beat_valid`` of groups 3 to 0 and then of groups 1
and 0, ``rst_n`` the synchronized core reset):

::

  PULSEPROBE 0.001 decision 0001 beat_valid 1001 rst_n 1
  PULSEPROBE 10.000 decision 0000 beat_valid 00 rst_n 0

Each register opens its own clock: the decision pulse is one of the enables
of the sequencer's pulse gate, and ``beat_valid`` keeps the checker busy and
with it the group clock. The next value of each is 0 while the core is in
reset, because ``decide_event`` and ``take`` come from registers held in
reset. Every reset lasts at least 40 cycles with the clocks running, so a
stale value survives at most one edge, and every register that it feeds is
held in reset at that edge. No random start or reset placement reaches a
port, so these survivors stay, as the bench time record says.

Not checked
-----------

- The ring transfer resets at 100 ns run in ``make resets_ring100`` only,
  not in sign-off's bench check or ``make ci``. The other parts of the
  resets run (resets in traffic and in a FIFO transfer) run at 20 ns only.
- Every reset part runs at the fast corner, with one strobe phase for each
  FIFO offset.
- The random start was run on the RTL only, not on the netlists.
- The extra bench with the checks inside the design was tried in sign-off's
  design, bench and coverage checks, but not in its mutants check.
