Bench gaps
==========

The specification gave two answers for a strobe toggle that arrives in the
core cycle of a burst's fourth FIFO entry, and the reference model called that
case ambiguous, so no run could hold it. Seven further stimuli had never been
driven. All of them are now cases in the existing runs, which stay at eleven,
and every run passes on the RTL. No case exposed an RTL fault.

Toggle in the cycle of the fourth entry
---------------------------------------

By the framing rule such a burst has four entries within ten cycles, the
fourth at least eight after its toggle, and frames. By the decision rule the
other toggle decides it at once, and the sequencer logs a framing error: its
count ends on the supersede term and ``count_framed`` excludes a superseded
count. The specification now takes the sequencer's rule. The count starts
from the write pointer of the toggle's cycle, no other toggle may arrive
before or with the fourth entry, and an entry of the toggle's own cycle
belongs to neither burst. The rule is the safe one, because the closing and
the next opening edge can only meet in one core cycle on a faulty strobe (a
burst within the board's limits starts at least 24 ns after the last falling
edge before it), and a framed decision would train and track the lanes on
samples taken at a spurious edge. The interface specification lists the case
among the shared-resource outcomes.

The model now takes a cycle's toggles before its entries and counts no entry
of the toggle's cycle. It also predicts a framed capture on shifted edges:
each entry holds the samples of its falling edge and of the rising edge
before it, including the release of the burst before, and a sample that could
reach another burst's data on the lines is flagged. A group disabled with
bursts in flight is no longer called ambiguous. An entry one cycle after a
toggle stays flagged, because the sequencer counts it while the checker's
first entry is taken one cycle later and skips it. The unit tests cover the
tie, the uncounted entry and the sample edges of a spurious burst.

Cases
-----

The framing run (slow corner, position 9) drives three commands W, X and Y
with chosen edges in groups 1 to 3, and three more that repeat group 2's
edges in groups 0, 1 and 3. A group that is held opens its gate on the
first falling edge after the release at Tpre, so a burst driven early or late
puts any edge there. W's burst comes too late for its window, is lost with no
strobe and holds the group until X's Tpre. These bursts lie outside the
board's 3 ns on purpose, as the burst beyond the skew limit does.

====================  =========================================  ==========================================
case                  drives                                     checks
====================  =========================================  ==========================================
fourth entry          group 1: W 56.3 ns late, X spurious and    X framing (group 1), Y framing from the
(framing)             33.8 ns late; the gate opens on W's 70 ns  early toggle, the lanes untouched
                      edge, X's spurious edge is its fourth
                      entry 9 cycles after the toggle, and X's
                      50 ns edge opens the gate in that cycle
supersede (a)         group 3: X spurious, 57.2 ns early, opens  X framing on three entries, decided 9
(framing)             on its spurious edge, the next edge falls  cycles after its toggle, Y framing
                      in the toggle's cycle; Y 2 ns after X's
                      release (the board keeps 4 ns), its 30 ns
                      edge opens the gate
queue flags (b)       four passes of six lost commands, the      a no-strobe and a framing flag in all 24
(framing)             lost group and the dead one moving by one  pairs of queue entry and group
                      group a pass, short and spurious in turn
in flight (c)         RL 12 to 36, adjustments 0, 1, 2, 3,       the later bursts' Tpre, every flag, log
(commands)            between the 4th and 5th of 24 commands;    entry and state word
                      group 1 disabled while its burst counts
shifted capture (d)   group 2: W 41.0 ns late, X spurious 23.8   X framed, every lane failing from beat 0
(framing)             ns late; the gate opens on W's last edge,  with center byte 0, and the votes of the
                      X's spurious and 50 ns edges arrive in     shifted samples
                      one cycle, 8 cycles after the toggle;
                      repeated in groups 0, 1 and 3
second sweep (e)      the first sweep's second writes to lanes   every written word, tap and votes
(ring_state)          0 to 3 take other taps and votes; twelve
                      more writes in each group, one at each
                      pipeline cycle, with negative votes
update window (f)     five writes per group two cycles apart     the five written words of every group and
(commands)            over the update at RL 12 (adjustments 0),  timing
                      RL 47 (3, 0, 3, 0) and RL 12 (0, 3, 0,
                      3), each timing on its own position
start cycle (g)       each group: X's 70 ns edge opens the gate  Y framing, and the following bursts
(framing)             for Y two cycles after X's fourth entry,   frame and pass, so the checker's PRBS and
                      an early toggle; Y's first entry arrives   read pointer stay in step
                      as the decision reaches the checker
====================  =========================================  ==========================================

Each case's generator checks that the model, in all four bracketing
scenarios, puts its events where the case says, and stops otherwise. Every
such check was seen to stop once on a changed stimulus:

::

  X 3 ns later in group 1            group 1: the next toggle does not meet X's fourth entry inside its count
  X 3 ns earlier in group 2          group 2: X does not frame with two entries in one cycle
  Y 4 ns later in group 3            group 3: Y's toggle does not supersede X's count of three
  the two-pass rotation of 8e53afb   some queue entry never holds a flag of some group
  TIMING write 6 cycles later        the TIMING write does not fall between the fourth and fifth command
  disable 12 cycles later            group 1 is not disabled while its burst counts, with three bursts ...
  update offsets 0 to 4              update timing (12, (0, 0, 0, 0)) group 0: writes do not straddle the update

The bench was seen to fail on three wrong predictions, each generated by a
changed model into the run's case folder:

::

  framing, fourth entry framed:   log entry 11: 000000b400ff00001400900000000024,
                                  expected 000000b400ffff001000900000000024
                                  state 4209: field -1, expected 0 to 0
  framing, capture not shifted:   ring frame 43 (LOG_COUNT): answer 801100000028, expected 801100000027
                                  log entry 11: 000000b400ff00001400900000000024,
                                  expected 00c900b4000000001400900000000024, and entries 14 to 19
  ring_state, one write lost:     state 4647: tap 34 lock 1, expected tap 32 to 32 lock 1

The supersede case logs what a decision at the count's timeout would log, so
its log alone does not tell the two apart. It fails only if the decision is
lost, as when the supersede term is missing and the new toggle takes over the
count. The start-cycle case is checked through the bursts after it, as the
model does not follow the checker.

Disabled group in back-to-back traffic
--------------------------------------

The burst that the disable cuts off has no fourth entry and is decided ten
cycles after its toggle, one cycle after the next burst has been released. The
hold of that decision follows two cycles later, after the next burst has
opened its gate, and clears it, and so on, so all three group 1 bursts that were in flight are lost with
framing errors as well. Model and RTL agree. The interface specification said
that those bursts keep their enables, and now adds the lost bursts. A
``FORCE_HOLD`` that lands while a burst counts takes the same path in the
sequencer and is expected to lose every later burst of unbroken back-to-back
traffic; no run drives it.

The rule has since changed, and a ``GROUP_EN`` write forces no hold (Leveler
specification, Arming, hold and framing). The ``commands`` run now expects
the cut burst and the three group 1 bursts behind it to frame, and a further
case disables and enables every group at every cycle offset of a burst in
flight. The sequencer of this record fails both with framing errors and
missing strobes in the disabled group.

Results
-------

Wall time of each run with the same bench binary, on the cases of 124b75f
(before) and of f82b546 (after), one after the other while the machine
carried a load of about 6. The unchanged runs vary by up to 10% between
such measurements, and the three changed runs grow by about 2.5 s:

===========  ==========  ==========
run          before (s)  after (s)
===========  ==========  ==========
full_load    3.07        3.13
idle         0.14        0.13
one_group    1.70        1.91
train_fast   4.35        4.06
train_slow   4.82        5.03
framing      1.10        1.55
commands     1.81        2.61
log          4.21        3.70
ring_state   0.72        1.92
resets       1.55        1.42
bist         0.61        0.64
total        24.08       26.10
===========  ==========  ==========

``signoff run signoff/leveler.toml --only lock,design,bench,coverage -j 2``
(run ``model2``, commit f82b546), and ``--only mutants -j 3`` (run
``model_mutants2``, same commit):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        19 of 19 items passed, 207 s
  PASS  coverage     3 of 3 items passed, 229 s
  PASS  mutants      2 of 2 items passed, 512 s
  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=====================  ==========================  ===============
figure                 before                      after
=====================  ==========================  ===============
rtl_simulation_s       19.2 s (bench alone)        22.5 s
lines, branches        97.6%, 97.0%                97.8%, 97.5%
mutants, control       26 of 30, 16 of 20          27 of 30, 17 of 20
=====================  ==========================  ===============

Two survivors of the earlier draw are now caught, both by the framing run.
The supersede case catches the sequencer's ``counting`` stuck at 0 in the
supersede term of group 3, where it runs. The checker's ``starts`` inverted in
the logic of ``active_framed`` survived a first mutants run at 6131e44, in
which the shifted capture ran in group 2 alone: the mutant sits in group 1's
checker. With the capture repeated in the other groups it fails. It clears
``active_framed`` in the cycle after the decision, and only a burst whose
last beat is read two cycles after its decision, as after two entries in one
cycle, loses its state read. The six survivors left are the sequencer's
``decision`` and the checker's ``beat_valid`` without reset, the BIST's
``check_read``, a group clock enable stuck at 1, the tracker's read position
loaded on every access, and log SRAM 1's read-done on every access, which
the bench time record explains.

``make model-test`` passes 45 tests, ``make cases CHECK=1`` finds the
committed cases equal to a fresh copy, and ``make bench`` passes all eleven
runs.

Not checked
-----------

Gate-level simulation of the new cases was not run, nor a full sign-off. The
model's flag for an entry one cycle after a toggle marks a possible mismatch
between the sequencer's count and the checker's first entry, which no run
drives.
