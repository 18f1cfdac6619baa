Power reports at the typical and slow corners
=============================================

The power of the full_load, idle and one_group windows was reported on the
final netlist of the routed layout of commit 124b75f, at the typical corner
(1.20 V, 25 C) and at the slow corner (1.08 V, 125 C) where the
requirements hold their targets. The parasitics are those of the full
sign-off run ``base`` on that layout, one SPEF a corner. The reports were
made by ``make power_reports`` at commit 87fe66c, and the IR map by
``make ir_map`` at commit dc25778, from the same sign-off run.

Method
------

The activity is power_ratio's own: each workload runs on the final netlist in
the simulator, in two states from a random start (seed 1) and without cell
delays, and the activity is counted over a window of steady traffic or idle
time. ``make power_reports`` takes these files as they stand, so the three
runs are simulated once for both targets, and the same activity serves both
corners. Glitches are not counted.

========== ================= =================== ======
workload   window (cycles)   window (ns)         bursts
========== ================= =================== ======
full_load  49,148 to 49,484  496,880 to 500,240  28
idle       1,174 to 3,574    13,140 to 37,140    none
one_group  3,910 to 6,310    40,500 to 64,500    200
========== ================= =================== ======

The full_load window ends before the first readback frame's ring clock
starts. Sign-off's own power check counts the same run from 496,400 to
504,080 ns, so its 27.295 mW at typical is not the same window.

Each window is reported in one timer session a corner, with the kit's
Liberty of that corner for the cells, pads and SRAMs, the functional SDC, and
the corner's SPEF from sign-off's ``parasitics`` folder (without
``SIGNOFF_DIR`` the flow's own extraction serves both corners). The strobe
clocks are left out, as in power_ratio, so the strobe networks take their
simulated activity. The classes are the timer's own: clock network,
registers, logic, SRAMs and pads. The session also lists every instance's
power and class, and the classes of that list must add up to the report's
within 1%, or the target fails.

Units come from the instance names (``u_core.group[*].u_strobe``,
``lane[*]``, ``u_fifo``, ``u_checker``, ``u_tracker``, ``u_group_gate``,
``u_sequencer``, ``u_fail_log``, ``u_ring``, ``u_bist``, ``u_status``,
``u_reset_sync`` and the pads). 40,395 cells have no such name: the
synthesized logic, repair and hold buffers, and the clock tree. Such a cell
is given to the unit that it feeds. A clock buffer that feeds several units of
one group counts as that group's clock, and one that feeds more as the shared
clock tree. Logic that fans out into several units belongs to the unit that
drives it. A unit's figure holds its SRAMs and pads.

Reports
-------

The heading of each report:

::

  power of full_load at the typical (1.20 V, 25 C) corner
  window cycles 49148 to 49484 (496880 to 500240 ns), 100.0% of pins annotated from the activity
  total 27.923 mW: internal 19.744, switching 8.164, leakage 0.015 mW

  power of idle at the typical (1.20 V, 25 C) corner
  window cycles 1174 to 3574 (13140 to 37140 ns), 100.0% of pins annotated from the activity
  total 1.688 mW: internal 1.038, switching 0.635, leakage 0.015 mW

  power of one_group at the typical (1.20 V, 25 C) corner
  window cycles 3910 to 6310 (40500 to 64500 ns), 100.0% of pins annotated from the activity
  total 10.586 mW: internal 7.126, switching 3.445, leakage 0.015 mW

  power of full_load at the slow (1.08 V, 125 C) corner
  window cycles 49148 to 49484 (496880 to 500240 ns), 100.0% of pins annotated from the activity
  total 23.305 mW: internal 16.382, switching 6.849, leakage 0.074 mW

  power of idle at the slow (1.08 V, 125 C) corner
  window cycles 1174 to 3574 (13140 to 37140 ns), 100.0% of pins annotated from the activity
  total 1.431 mW: internal 0.814, switching 0.547, leakage 0.070 mW

  power of one_group at the slow (1.08 V, 125 C) corner
  window cycles 3910 to 6310 (40500 to 64500 ns), 100.0% of pins annotated from the activity
  total 8.852 mW: internal 5.872, switching 2.910, leakage 0.071 mW

Power by class, in mW. The cells column is the standard-cell power of the
ratios (clock network, registers and logic).

=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====
workload   corner  total   internal  switching  leakage  clock  registers  logic  SRAMs  pads   cells
=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====
full_load  typ     27.923  19.744    8.164      0.015    8.354  9.272      7.526  2.495  0.276  25.152
idle       typ     1.688   1.038     0.635      0.015    1.426  0.242      0.007  0.002  0.010  1.675
one_group  typ     10.586  7.126     3.445      0.015    4.136  3.317      2.392  0.625  0.116  9.844
full_load  slow    23.305  16.382    6.849      0.074    6.770  7.951      5.962  2.399  0.222  20.683
idle       slow    1.431   0.814     0.547      0.070    1.170  0.211      0.028  0.013  0.009  1.409
one_group  slow    8.852   5.872     2.910      0.071    3.362  2.836      1.937  0.624  0.094  8.135
=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====

The slow corner gives less power than the typical one: the activity is the
same, and the slow Liberty's switching energies are lower at 1.08 V. Only
leakage grows, from 0.015 to 0.074 mW.

Power by unit, in mW, with each unit's SRAMs and pads:

=============  =========  =====  =========  =========  =====  =========
unit           full_load  idle   one_group  full_load  idle   one_group
               typ        typ    typ        slow       slow   slow
=============  =========  =====  =========  =========  =====  =========
strobe paths   0.779      0.141  0.315      0.623      0.114  0.254
lanes          5.744      0.002  1.493      4.513      0.009  1.190
FIFOs          1.696      0.155  0.560      1.517      0.126  0.493
checkers       5.332      0.001  1.654      4.475      0.006  1.389
trackers       7.926      0.005  2.359      6.871      0.024  2.065
group clock    0.969      0.019  0.334      0.786      0.015  0.270
sequencer      3.008      0.152  2.158      2.462      0.124  1.766
log            0.809      0.044  0.369      0.689      0.047  0.316
ring           0.127      0.072  0.091      0.106      0.059  0.075
BIST           0.016      0.014  0.014      0.014      0.011  0.012
status         0.035      0.034  0.035      0.028      0.027  0.028
reset          0.009      0.009  0.009      0.007      0.007  0.007
clock tree     1.142      1.021  1.058      0.946      0.846  0.877
pads           0.284      0.018  0.123      0.229      0.015  0.100
other          0.046      0.000  0.011      0.038      0.000  0.009
=============  =========  =====  =========  =========  =====  =========

Ratios
------

Standard-cell power against full load, as power_ratio defines it, and the
same ratio of total power:

=====================  ======  ======  ======  =====  ======
ratio                  corner  cells   total   limit  status
=====================  ======  ======  ======  =====  ======
idle / full_load       typ     6.7%    6.0%    15%    met
one_group / full_load  typ     39.1%   37.9%   40%    met
idle / full_load       slow    6.8%    6.1%    15%    met
one_group / full_load  slow    39.3%   38.0%   40%    met
=====================  ======  ======  ======  =====  ======

Sign-off's parasitics move the ratios by at most 0.1 points from the flow's
own extraction (6.6% and 39.1% at typical, 6.7% and 39.2% at slow).

One group against full load
---------------------------

Standard-cell power in mW, split into the four groups and the units that
every group shares:

===================  =========  =========  =========  =========
part                 one_group  full_load  one_group  full_load
                     typ        typ        slow       slow
===================  =========  =========  =========  =========
group 0 (traffic)    5.453      5.365      4.508      4.425
groups 1 to 3        0.654      14.689     0.552      12.057
sequencer            2.158      3.008      1.766      2.462
clock tree           1.058      1.142      0.877      0.946
log                  0.354      0.707      0.294      0.594
ring                 0.091      0.127      0.075      0.106
other shared         0.076      0.114      0.062      0.094
shared, all          3.738      5.098      3.074      4.201
total                9.844      25.152     8.135      20.683
===================  =========  =========  =========  =========

The shared part is 38.0% of one_group's power and 14.9% of full load's. With
full load at 25.15 mW, every 0.1 mW taken from the shared part in both
workloads lowers the one-group ratio by about 0.24 points, against a margin of
0.9 points at typical and 0.7 at slow. The three groups without traffic cost
0.65 mW together at typical: checkers 0.215 mW, trackers 0.149, FIFOs 0.113,
strobe paths 0.098 and group clocks 0.078.

The largest shared contributors at typical, in one_group:

==========================================  =====  =====  ============
contributor                                 cells  mW     in one_group
==========================================  =====  =====  ============
clock tree above the units' own trees       151    1.058  10.7%
sequencer's clock network (29 gates)        298    0.967  9.8%
sequencer's registers                       740    0.791  8.0%
sequencer's logic                           5,169  0.400  4.1%
log's clock network (12 gates)              225    0.168  1.7%
log's registers                             674    0.154  1.6%
==========================================  =====  =====  ============

The clock tree above the units' own trees is 151 buffers, and runs at the
full clock rate in every workload: 1.021 mW at typical in idle (61% of idle's
cell power), 1.058 mW in one_group and 1.142 mW in full load. About half of
it is switching power, into the wires and pins that the buffers drive. It
feeds the units' first clock buffers and gates (25 buffers each for the FIFOs
and the lanes, 12 for the strobe paths, 20 buffers and gates for the ring,
and the rest) and, directly or through a unit's buffers, the 31 registers of
the shared units that have no gate. Its size and power are the layout's alone.

In the sequencer, power follows the clock gates that stay open. Clock and
register power under each gate of the shared units, at typical in one_group,
with the share of clock edges that each gate passes:

============================================  =========  =====  =========  =====  ==========  ==========
clock gate                                    registers  clock  registers  total  one_group   full_load
============================================  =========  =====  =========  =====  ==========  ==========
none (root tree)                              31         1.187  0.098      1.286  --          --
u_core.u_sequencer.u_unit_gate                29         0.317  0.141      0.457  100%        100%
u_core.u_sequencer.group[0].u_group_gate      42         0.226  0.158      0.384  92%         91%
u_core.u_sequencer.u_pulse_gate               30         0.041  0.089      0.130  58%         49%
u_core.u_sequencer.group[1].u_group_gate      42         0.058  0.047      0.106  25%         92%
u_core.u_sequencer.group[2].u_group_gate      42         0.056  0.047      0.103  25%         92%
u_core.u_sequencer.group[3].u_group_gate      42         0.046  0.047      0.093  25%         92%
u_core.u_fail_log.u_unit_gate                 17         0.067  0.025      0.092  28%         42%
============================================  =========  =====  =========  =====  ==========  ==========

The sequencer's unit gate passes every edge under traffic, whatever the
number of groups that receive it, so its 29 registers and the buffers below
it are clocked as often in one_group as in full load. The group gates of the three
groups without traffic still pass a quarter of the edges, 0.30 mW together.
Both are RTL behaviour (the gates' enables), which the RTL freeze leaves as
it is. The sequencer's own 269 clock buffers, for its 740 registers, are a
matter of the layout, as is the tree above them.

Release 1.0
-----------

The release build (commit f060ac5, sign-off run ``release``, ``make
power_reports SIGNOFF_DIR=build/signoff/leveler`` in a fresh clone) has the
rebuilt clock tree of the record Clock tree and hold repair, same windows:

=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====
workload   corner  total   internal  switching  leakage  clock  registers  logic  SRAMs  pads   cells
=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====
full_load  typ     26.101  18.023    8.063      0.014    6.048  9.275      7.454  2.495  0.829  22.777
idle       typ     1.379   0.725     0.641      0.014    1.118  0.241      0.006  0.002  0.012  1.365
one_group  typ     9.520   6.188     3.318      0.014    3.111  3.319      2.427  0.625  0.037  8.858
full_load  slow    21.864  15.014    6.782      0.068    4.947  7.942      5.910  2.399  0.666  18.800
idle       slow    1.189   0.566     0.559      0.064    0.933  0.209      0.024  0.013  0.010  1.166
one_group  slow    8.015   5.130     2.820      0.065    2.560  2.834      1.967  0.624  0.031  7.361
=========  ======  ======  ========  =========  =======  =====  =========  =====  =====  =====  =====

=====================  ======  ===========  ===========  =====
ratio                  corner  before       release      limit
=====================  ======  ===========  ===========  =====
idle / full_load       typ     6.7%         6.0%         15%
one_group / full_load  typ     39.1%        38.9%        40%
idle / full_load       slow    6.8%         6.2%         15%
one_group / full_load  slow    39.3%        39.2%        40%
=====================  ======  ===========  ===========  =====

The clock network's power fell from 8.35 to 6.05 mW at full load and from
1.43 to 1.12 mW in idle (typical), and the tree above the units' own trees
from 1.058 to 0.831 mW in one_group. That tree runs in every workload, but
full load loses the same clock power, so the one-group ratio moved by only
0.2 points at typical and 0.1 at slow. The shared part is now 35.4% of one
group's cell power (3.134 mW at typical), led by the sequencer (1.889 mW)
and the tree above the units (0.831 mW). The aim of two points of margin
(38%) would need about 0.33 mW less in the shared part at both corners. The
sequencer's unit gate, open on every edge under traffic, and the idle groups'
sequencer gates, open on a quarter of them, are the RTL's enables, which the
RTL freeze leaves as they are, so the aim is not met: the margin is 1.1
points at typical and 0.8 at slow.

The pads' power at full load rose from 0.28 to 0.83 mW (typical). The scan
chains now end on other flops, and chain 0's last flop is a checker's beat
register, which toggles with every burst, so ``scan_out[0]``'s pad drives its
load in the functional mode too (0.66 mW in sign-off's own power report).
The pads are outside the standard-cell ratios.

Release 1.1
-----------

The release 1.0 figures left the aim of two points of margin open, at the
sequencer's clock enables. Release 1.1 (commit 5fc96f9, sign-off run
``release11``, ``make power_reports SIGNOFF_DIR=build/signoff/leveler`` in a
fresh clone) changes them in the RTL (commit c4b22ac), naming this record as
its cause:

- Each group's three queue pointers in the sequencer have a gate of their
  own, open on the group's read, arm and window events. A disabled group
  still walks them over each burst, three cycles a burst. The group's other
  33 registers open only on the arm and window events of bursts that the
  group takes part in, or while it counts, is idle, or waits for a release,
  so a disabled group's stay shut.
- The unit gate's registers that copy something that seldom changes (the
  window entry's drops and seed, the enables seen last and the two counters'
  carries, 18 registers) moved behind a gate that opens only when the copy
  differs from the value held. The unit gate keeps the time base and the
  spacing counter, 11 registers, on every cycle of traffic.

The bench's 13 runs, the three random-start resets runs of CI and sign-off's
bench, coverage, gate-level and mutants checks pass on the new RTL. A proof
that the new sequencer equals the old one was tried with the equivalence
checker, the old RTL as reference against a synthesis of the new, and ended
without an answer twice (no relation between the registers found within 635
and 773 s), since the registers' clocks differ; the behaviour rests on the
bench.

The chains now end on the ring's settings, so the scan outputs no longer
toggle with traffic (pads at full load 0.83 to 0.08 mW).

Same windows and method, release 1.0 (run ``release``) against release 1.1:

=========  ======  ==========  ==========  ==========  ==========
workload   corner  cells 1.0   cells 1.1   clock 1.0   clock 1.1
=========  ======  ==========  ==========  ==========  ==========
full_load  typ     22.777      22.204      6.048       5.701
idle       typ     1.365       1.193       1.118       0.946
one_group  typ     8.858       8.193       3.111       2.691
full_load  slow    18.800      18.323      4.947       4.648
idle       slow    1.166       1.025       0.933       0.793
one_group  slow    7.361       6.813       2.560       2.207
=========  ======  ==========  ==========  ==========  ==========

=====================  ======  ===========  ===========  =====
ratio                  corner  release 1.0  release 1.1  limit
=====================  ======  ===========  ===========  =====
idle / full_load       typ     6.0%         5.4%         15%
one_group / full_load  typ     38.9%        36.9%        40%
idle / full_load       slow    6.2%         5.6%         15%
one_group / full_load  slow    39.2%        37.2%        40%
=====================  ======  ===========  ===========  =====

The margin is now 3.1 points at typical and 2.8 at slow, over the aim of
two at both corners. In one_group at typical the sequencer fell from 1.889
to 1.451 mW, the unit gate's branch from 0.363 to 0.215 mW with 11 registers
in place of 29, and the tree above the units from 0.831 to 0.699 mW, on a
new tree of 1,708 buffers. The three idle groups' own units stay at
0.609 mW: their group clocks still open once a burst for the generator's
step, which the specification asks for. The shared part is 31.3% of one
group's cell power, against 35.4%.

IR drop
-------

.. image:: ../doc/ir_map.png
   :width: 600

The picture shows the static drop on ``VDD`` and ``VSS`` at each cell and
macro supply pin at 1.25 times full-load power, with the worst point of each
net marked. ``scripts/ir_map.py`` reads sign-off's per-pin voltages from the
``ir`` folder of a sign-off run and scales each drop by 1.25, since a static
drop is proportional to the current and sign-off solves the grid at the
power of the full-load workload (the pads' own current left out of the
grid). The picture is from run ``release11`` (24.216 mW); run ``release``
had 25.557 mW and run ``base`` 27.295 mW.

=====  =========  =============  ==================  ===================  =====
net    run        sign-off run   at 1.25 times       worst point (um)     limit
=====  =========  =============  ==================  ===================  =====
VDD    base       3.51 mV        4.39 mV (0.37%)     (1548.0, 986.6)      2%
VSS    base       2.64 mV        3.31 mV (0.28%)     (1547.0, 1239.8)     2%
VDD    release    3.80 mV        4.75 mV (0.40%)     (1552.8, 850.5)      2%
VSS    release    2.68 mV        3.35 mV (0.28%)     (1539.1, 1081.1)     2%
VDD    release11  3.51 mV        4.39 mV (0.37%)     (1642.6, 918.5)      2%
VSS    release11  2.44 mV        3.05 mV (0.25%)     (1645.4, 1028.2)     2%
=====  =========  =============  ==================  ===================  =====

The worst points of runs ``base`` and ``release`` lie in the 38 um channel
between group 3's two state SRAMs (x = 1548 um), on cell rows about 0.9 mm from the nearest ``VDD`` pad and
1.3 mm from the nearest ``VSS`` pad. The blank columns in the picture are the
SRAMs, whose few supply pins the map shows as single points. The worst drop on
``VDD`` rose by 0.36 mV from ``base`` to ``release`` with 1.7 mW less power
in all; where the current moved was not analysed. In run ``release11`` the
worst points lie about 95 um further right, near x = 1643 um, at 0.37% and
0.25%; why they moved was not analysed either.

What was run and what was not
-----------------------------

Run, on the layout of commit 124b75f with the flow folder as
``POWER_FLOW``:

- ``make power_ratio`` (the three activity runs, 6.6% and 39.1%)
- ``make power_reports`` with the flow's SPEF, and again with
  ``SIGNOFF_DIR`` on run ``base``, which simulated nothing again
- ``make ir_map SIGNOFF_DIR=...`` on run ``base``
- ``make test_power_reports``, which cuts one instance list short and must
  see the report fail (``clock instances add to 0.0000e+00 W against the
  report's 3.3619e-03 W``), and ``make test_ir_map``, which gives an empty
  ``VSS.voltage.csv`` and must see ``ir_map: ... VSS.voltage.csv is empty``
- ``make power_reports SIGNOFF_DIR=`` a folder without parasitics, which
  stops with ``no parasitics for the slow corner``, and the report script on
  an empty instance list, which stops with ``idle.typ.instances is empty``
- ``signoff run signoff/leveler.toml --only power,ir -j 3`` on the same
  layout, whose drop and power equal run ``base``'s

Not run or not covered:

- Glitch power, since the activity comes from a run without cell delays.
- The fast corner, which no target asks for.
- The IR drop is scaled from sign-off's solution, not solved again at 1.25
  times the power. The pads' own current and the ``IOVDD`` and ``IOVSS``
  nets are left out, as in sign-off's check.
- The unit split of unnamed cells is a rule of thumb. About 0.1% of one
  group's power falls in ``other``, which is cells that feed several units
  and are driven by several.
