Bench time
==========

The eleven bench runs took 76.4 s of simulation in the full sign-off run on
the layout of 2d22e4e (``rtl_simulation_s``), against the aim of 40 s. Gate
simulation and mutants repeat the runs many times, so that run spent 1,629 s
on mutants and 1,112 s on gate simulation. Commits 5bc1241 and c9d444f
brought the bench to 19.2 s without changing a stimulus, an expected value or
the RTL, and the full run ``full6`` measured 24.5 s with the framing run's new
stimulus.

Cause
-----

A profile of ``train_fast`` (Linux perf on the bench that sign-off builds)
split the time between bursts and readback. Between bursts, 70% went to one
trigger: the delay cell scheduler waited on the array of all 4,096 cell
inputs, and Verilator compares a waited-on array with its last value in every
evaluation of every time step. Another third went to the 96 tap muxes, which
were evaluated again in every time step in which any timed process of the
bench resumed. The board model wrote the DQ and strobe pins from processes
that wait, and Verilator cannot tell which variables such a process writes.

During bursts, the muxes were evaluated again at every DQ line end, since
each end woke the scheduler and changed the output array that every mux
reads. A map of output changes keyed by time took a quarter of the time.

Fix
---

- The board model writes the pins from two processes that never wait, so
  the logic behind the pins runs only when a pin changes.
- The scheduler waits on a 64-entry array that only the lines' first cells
  copy their inputs into. A cell that neither drives nor follows another
  delay cell, as a hold-repair cell in a netlist does, passes its input
  through at once, as the kit's functional model does. In the final netlist
  357 cells start a line or stand alone, against 36 lines in the RTL.
- An edge in flight is one record per line, advanced at each wake-up.
- A DQ line's end no longer wakes the scheduler. Every other line wakes it
  1 ps before its end is due and again when it is due, so every tap holds
  its exact value just before and when a strobe line end changes, which
  clocks every flop that samples a DQ tap in the functional mode.

The model's own checks (an edge overtaking another, a cell driving two delay
cells, an input changing without its driver) stop a run on a bad case in
``make test_delay_model``, and ``make delay_model`` checks the edge times of
a small line against the cells' delays.

Results
-------

Wall time of each run as sign-off reports it, in the full runs ``full4``
(before) and ``full6`` (after, commit 650f64f, on the same layout). In
``full6`` the framing run also holds the new queue entry stimulus below, and
the runs shared the machine with the rest of the sign-off run. A run of the
bench alone (``bench3``, commit 5bc1241) took 19.2 s.

========================  ==========  ==========  ==========
run                       simulated   before (s)  after (s)
========================  ==========  ==========  ==========
full_load                 1.86 ms     9.25        2.38
idle                      66 us       0.53        0.11
one_group                 508 us      5.96        2.27
train_fast                706 us      16.73       4.41
train_slow (slow corner)  1.0 ms      13.84       4.60
framing (slow corner)     214/298 us  3.46        1.32
commands                  607 us      7.93        1.74
log                       389 us      10.37       4.93
ring_state                211 us      3.54        0.68
resets                    273 us      3.60        1.84
bist                      368 us      1.89        0.29
total                                 76.4        24.5
========================  ==========  ==========  ==========

Every run passes, and the bench's figures are unchanged (``burst_cycles``
12.00, the full-load window from 496,400 to 504,080 ns). The instruction count
of the ``framing`` run under callgrind fell from 4.08 G with the first two
changes to 3.24 G with the line records, to 2.23 G with only strobe line ends
waking the scheduler, and stands at 2.53 G with the final wake-ups. Wall
times on this machine vary by up to half from run to run, so the instruction
counts decided each step.

Waking only at strobe line ends (5bc1241) failed five of the 22 gate-level
runs on the final netlist (run ``func3``): chains of hold-repair delay cells
there took their outputs at the next strobe edge, and taps were off by one.
Commit c9d444f wakes every line but a DQ line, and gate simulation passes 22
of 22 (run ``gatesim5``).

A first version of the board change left the pins unknown until their first
change, which the power session showed as a 0.9% rise of one-group power in
the four-state simulation. The pins now start low and pulled up as before,
and one-group power returned to 10.703 mW against 10.705 mW with the old
model. With the final model (``make power_ratio`` on the layout of 2d22e4e),
the DQ taps' outputs change at the next wake-up rather than at their own
times, which moves the ratios a little:

=====================  ============  ============
figure                 old model     c9d444f
=====================  ============  ============
full load, cells       25.305 mW     25.271 mW
idle, cells            1.680 mW      1.680 mW
one group, cells       9.935 mW      9.888 mW
idle / full load       6.6%          6.6%
one group / full load  39.3%         39.1%
=====================  ============  ============

Mutants
-------

With the faster bench, sign-off's mutants check took 1,210 s in ``full6``
instead of 1,629 s in ``full4``, and about 490 s when run alone. The draw left nine survivors. One of them, the sequencer's framing
flag of queue entry 4 set on the wrong decisions, now fails the framing run,
which loses a burst to a framing error and another to a missing strobe in
every queue entry, in groups that rotate from entry to entry (commits 0880c52
to 8e53afb). The control draw is then caught 16 of 20 times.

No port-visible test was found for the other eight at the time, for these
reasons. The record `Mutant survivors`_ has since answered five of them, as
the last column shows.

=========================================  ================================================  =====================
survivor                                   reason                                            now
=========================================  ================================================  =====================
sequencer decision pulse without reset     differs only while the core is in reset
checker ``beat_valid`` without reset       differs only while the core is in reset; the
                                           registers it can disturb are reloaded by the
                                           next burst before they are read
checker ``starts`` inverted                needs two FIFO entries in one core cycle in a
                                           framed burst, a capture the model does not
                                           predict
BIST ``check_read`` stuck at 0             needs a faulty SRAM                               caught by
                                                                                             ``bist_fault``
group clock enable stuck at 1              costs power only                                  shown equivalent
tracker read position on every access      needs a second tap read of a group, with          shown equivalent
                                           another read latency and the group disabled,      under the ring's
                                           within about 40 cycles, which takes two ring      clock
                                           writes that far apart
log SRAM 1 read-done on every access       reloads the value the output register holds       shown equivalent
sequencer ``counting`` stuck at 0          needs a second gate opening within 10 cycles      caught by
                                           of a counted toggle with fewer than four          ``overlap``
                                           entries in, which only overlapping bursts give
=========================================  ================================================  =====================

.. _Mutant survivors: mutants.rst

Sign-off
--------

Excerpt of the full run ``full6`` (``signoff run signoff/leveler.toml -j 8
--record``, commit 650f64f, layout of 2d22e4e):

::

  PASS  bench        19 of 19 items passed, 436 s
  PASS  coverage     3 of 3 items passed, 619 s
  OPEN  routing      5 of 6 items passed, 624 s
  PASS  power        8 of 8 items passed, 819 s
  PASS  gatesim      22 of 22 items passed, 872 s
  PASS  ir           2 of 2 items passed, 962 s
  PASS  mutants      2 of 2 items passed, 1210 s
  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing

The routing check's top_layer item is the open 'tool:' row of
``signoff/pending``, seen again in a run of that check alone. The other 22
checks pass as in the run on 2d22e4e, with the same worst setup and hold
slack (+0.421 ns and +0.092 ns). Full-load power is 27.29 mW against 27.33
mW there, and the drop 0.29% (3.51 mV).
