Sequencer gating, power ratios and repairs on the routed layout
===============================================================

The layout was rebuilt from the RTL with the sequencer fixes (commit 49c6ac6)
and taken through a full sign-off run for the first time with every check,
then through three more layouts that the power ratios and the sign-off
reports asked for.

Hold delay cells on the command input
-------------------------------------

On the layout of 49c6ac6 the flow's timer missed setup by 0.431 ns at slow on
one endpoint, the command input's flop. Hold repair on global-route estimates
had put nine delay cells on that path, and on extracted wires it met hold at
fast by 1.75 ns:

::

  cmd_valid -> u_core.u_sequencer.command/D   slow setup  -0.431 ns
    9 delay cells (hold14848 ... hold17993), 4.8 ns of the 10.7 ns path
  same endpoint                                fast hold   +1.749 ns

The ECO stage now changes the delay cells on each failing path to the
shortest delay cell with the same pins, one at a time, keeping a change only
while every hold check stays at or above the hold margin, and routes their
nets again (commit a28f8e8). Two cells changed and the endpoint met setup by
0.371 ns. Sign-off's timer had passed the layout before the ECO as well
(+0.636 ns), as it reads less wire capacitance than the flow's extraction.

Full sign-off on the layout of a28f8e8
--------------------------------------

``signoff run signoff/leveler.toml -j 8`` with every check:

::

  PASS  lock, design, size, structure, antenna, placement, equiv, bench,
        crossings, grid, parasitics, electrical, slack, corners, coverage,
        clocks, exceptions, sdc, constrained, macros, gatesim, drc, lvs
  OPEN  routing      top_layer, pad nets on TopMetal2 (tool row)
  FAIL  power, ir    nothing failed under their stale pending rows
  FAIL  rtl          25 registers through the two-dimensional entry arrays
  FAIL  mutants      24 of 30 caught (80%, at least 85%)
  FAIL  record       no runs/signoff.csv

The gate-level failure of the full_load run seen on earlier netlists did not
recur: all 22 gate-level runs passed. Full-load power was 27.78 mW over the
command stream and the drop 0.30% (3.61 mV) against 1.6%.

Power ratios
------------

The project's power script (``make power_ratio``) measured the standard-cell
power of the three workloads on the final netlist of the same layout, each in
a window of steady traffic or idle time:

::

  workload    total mW  cells mW  SRAMs mW  pads mW
  full_load     28.676    25.869     2.495    0.312
  idle           2.152     2.128     0.002    0.022
  one_group     12.129    11.463     0.625    0.040
  idle / full_load          8.2%  limit 15%  met
  one_group / full_load    44.3%  limit 40%  exceeded

With full load split into shared power S and four times a group's power G,
the one-group ratio stays under 40% only while S is at most G. Here S was
6.7 mW and G 4.8 mW. Power by instance showed 3 mW of S in the sequencer,
whose 405 flops on the unit clock, and the 120 buffers under that gate, ran
every cycle of back-to-back traffic in every workload, also for the three
groups that receive nothing. Inferred gates do not help, because synthesis
keeps every register with its enable for the RTL check (no inferred gate in
this design).

Commit 4f95d6b put each sequencer group's registers and each queue entry's
progress fields behind gates opened by their own events, keeping the code of
each always block. Commit 87ae19b did the same for the queue pointers and the
one-cycle event pulses. It also leaves the strobe clocks out of the power
session: the timer counts every pin of a clock network at the clock's rate
over the activity file, so each strobe delay line counted as toggling at
50 MHz in the idle and one-group windows, where no strobe arrives.

========================  ==========  ==========  ===========
figure                    a28f8e8     4f95d6b     87ae19b
========================  ==========  ==========  ===========
full load, cells          25.869 mW   25.004 mW   25.284 mW
idle, cells               2.128 mW    2.145 mW    1.679 mW
one group, cells          11.463 mW   10.428 mW   9.930 mW
idle / full load          8.2%        8.6%        6.6%
one group / full load     44.3%       41.7%       39.3%
========================  ==========  ==========  ===========

The full_load window is 28 bursts (49148 to 49484 cycles), before the first
readback frame's ring clock starts; idle and one_group use 200 bursts. On the
layout of 4f95d6b alone, leaving the strobe clocks out of the power session
gave 40.2%, so the queue and pulse gates brought the last 0.9%.

Repairs on the routed layout
----------------------------

The full sign-off run on the layout of 87ae19b (with ``--record``) passed
every check but two:

::

  FAIL  slack       hold/shift/fast_1p32V_m40C: -0.039067 ns,
                    u_core.u_ring.frame[26] to u_core.u_ring.request_frame[26];
                    25 of 15994 endpoints miss
  FAIL  slack       hold/shift/typ_1p20V_25C: -0.0158 ns, 7 endpoints
  FAIL  electrical  capacitance at slow: rebuffer11090/Y 308.9 fF (at most 300)

In scan shift every flop runs on ``clk``, and the ring's frame flops feed
their request flops on the core side with no logic between them. The flow
times only the functional mode, where this is a crossing. A new stage
(``flow/eco_repair.tcl``, commit 2d22e4e) reads the routed layout with the
shift constraints, repairs load and slew with a 10% margin and hold with a
0.05 ns margin, and routes every net of a new, resized or moved cell again:

::

  eco_repair: before, hold -0.066 ns in shift
  [INFO RSZ-0036] Found 4 capacitance violations.
  [INFO RSZ-0046] Found 48 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 734 hold buffers.
  eco_repair: 948 cells new, resized or moved
  [INFO DRT-0199]   Number of violations = 0.

Sign-off's slack and electrical checks then passed on that layout (setup
+0.421 ns, hold +0.092 ns). The flow's own timing after the stage is +0.084 ns
setup and +0.085 ns hold in the functional mode.

Sign-off of the layout of 2d22e4e
---------------------------------

``signoff run signoff/leveler.toml -j 8 --record`` on that layout, whose
figures stand in runs/signoff.csv:

::

  PASS  lock, design, size, structure, placement, antenna, grid, crossings,
        parasitics, electrical, slack, corners, equiv, bench, clocks,
        exceptions, sdc, constrained, macros, power, coverage, ir, rtl,
        gatesim, mutants, lvs, drc, goals
  OPEN  routing      top_layer: 60 nets above Metal5 (the bond pads)
  SIGNOFF OPEN leveler (not signed off): 28 passed; open: routing

=============  =========  ==========  ===========
mode           corner     setup (ns)  hold (ns)
=============  =========  ==========  ===========
func, bist     slow       +0.421      +0.320
func           typical    +2.945      +0.194
func           fast       +3.724      +0.092
shift          slow       +5.411      +0.320
shift          typical    +14.025     +0.194
shift          fast       +15.951     +0.092
=============  =========  ==========  ===========

Full-load power 27.33 mW (clock 8.59 mW, SRAMs 2.39 mW), drop 0.29% (3.51 mV),
coverage 97.6% of lines and 97.0% of branches, mutants 26 of 30 and 15 of 20,
0 router and 0 DRC markers. The project's checks on the same layout: power
ratios 6.6% and 39.3%, gating share 99.0%, shortest fast span 11.154 ns
(``dq1[5]``), largest slow step 468 ps (``dq2[1]``), and the four-state reset
and scan shift simulations pass.

Clock trees of the final layout: the tree builder's latency from the clock
root and its skew, and sign-off's mean arrival at the registers from the clock
pad (``clock_arrival_*``, functional mode). The strobe figures include the
strobe delay line of 76 cells ahead of the burst gate.

=========  ==================  =========  ==============  ==============
clock      tree latency (ps)   skew (ps)  arrival, slow   arrival, fast
=========  ==================  =========  ==============  ==============
clk        4356.7 to 4819.5    462.8      4.567 ns        1.827 ns
dqs0       22996.0             0.0        25.619 ns       10.839 ns
dqs1       23046.7             0.0        25.524 ns       10.813 ns
dqs2       22939.1             0.0        25.187 ns       10.691 ns
dqs3       22611.0             0.0        24.656 ns       10.479 ns
ring_clk   823.9               0.0        2.035 ns        0.833 ns
=========  ==================  =========  ==============  ==============

Sign-off's clock skew figure is 4.298 ns, between the status flops that the
root buffer clocks for the output budget and the leaves of ``clk``; the port
skew is 0.226 ns.

Mutants
-------

Three survivors now have tests in the ``commands`` run, which catch them: a
delay cell stuck in a lane's line (every lane captures at its last tap), an
empty training window that must be discarded, and a ring write that must
wait for a lane's write-back, in every group. Mutants then caught 27 of 30
on the RTL of 4f95d6b, and 26 of 30 (86.7%) and 15 of 20 in control logic on
the final RTL, whose draw has a new survivor: the sequencer's decision pulse
without its reset, which only differs while the core is held in reset. Three
more survivors remain without a test: a checker condition that only a burst
with two FIFO entries in one core cycle could show, the BIST's read check,
which only a faulty SRAM could show, and a group clock gate's enable stuck
open, which only costs power.

Not run or not met
------------------

The bench takes 80 s in sign-off's run (``rtl_simulation_s``), over the 40 s
aim. The kit's extra DRC rules are not run, as the configuration states.
