Integration notes
=================

The leveler is delivered as a complete die of 2,810 x 2,646 um with its own
ring of 74 pads and a seal ring on its edge. It is bonded on the burn-in
board's module, and no level is placed above it, so the board and the next
revision of the die are its only integrators. The ports and registers are in
the interface specification and the function is in the specification.

Views
-----

``make views`` writes the hand-off views to ``build/views/`` from a layout
folder (``VIEWS_FLOW``, default ``build/flow``) and, when ``VIEWS_SIGNOFF``
names a sign-off run of that layout, from that run's parasitics. Nothing in
it is committed.

=======================  ==============================================  ==============================================
file                     content                                         made by
=======================  ==============================================  ==============================================
``leveler.gds``          sealed and filled stream, top cell ``leveler``  a copy of the layout's ``6_final.gds``: the
                                                                         routed DEF with the kit's cell layouts, the
                                                                         kit's seal ring and the project's tile fill
``leveler.lef``          abstract of the die: its size, the 74 bond      ``write_abstract_lef -bloat_occupied_layers``
                         pads of its 64 ports as pins on TopMetal2,      on the final database
                         and blockages on every layer
``leveler.v``            routed netlist without supply pins, fill,       ``write_verilog -remove_cells`` on the final
                         pad-ring spacers, corners and bond pads         database
``leveler_pg.v``         routed netlist with supply pins and every       ``write_verilog -include_pwr_gnd`` on the
                         physical cell                                   final database
``leveler_CORNER.spef``  parasitics at ``slow``, ``typ`` and ``fast``    sign-off's own extraction of each corner, or,
                                                                         with no sign-off run named, the same made here
                                                                         by OpenRCX on the final DEF, which gives files
                                                                         equal to sign-off's
``leveler_CORNER.lib``   timing model of the die in the functional       ``write_timing_model`` in OpenSTA, one corner
                         mode at each corner                             in a session, on the netlist and that corner's
                                                                         parasitics
``leveler_MODE.sdc``     constraints of ``func``, ``shift`` and          copies of ``constraints/func.sdc`` and
                         ``bist`` as layout and sign-off time them       ``constraints/shift.sdc``; ``bist`` is
                                                                         ``func.sdc`` followed by ``bist.sdc``
``MANIFEST``             each file with its size and SHA-256, the        ``scripts/views_manifest.py``
                         commit, the layout folder and the sign-off run
=======================  ==============================================  ==============================================

The corners are those of sign-off. The slow corner's parasitics carry 12%
more capacitance than the typical extraction, and the fast corner's 12% less.

=======  =====================  ========================  =========================
corner   standard cells         pads                      SRAMs
=======  =====================  ========================  =========================
slow     1.08 V, 125 C          1.08 V and 3.0 V, 125 C   1.08 V, 125 C
typ      1.20 V, 25 C           1.2 V and 3.3 V, 25 C     1.20 V, 25 C
fast     1.32 V, -40 C          1.32 V and 3.6 V, -40 C   1.32 V, -55 C
=======  =====================  ========================  =========================

The standard cells are timed with the flow platform's copy of their Liberty
(revision 0.1.3), as sign-off and the layout's own timing read them.
Synthesis reads the kit's own copy (revision 0.1.4), whose tables give up to
28 ps less slack on this design (Timer correlation between the flow and
sign-off, section Cause).

The Liberty views model the functional mode alone. They are written from the
functional constraints without the board's driver and loads, so that the
integrator's own apply, and without the derates, which the model does not
take. With the 5% derates applied at the top, the view's output arcs are
derated like the die's own paths, but its input setup and hold constraints
are not, so at the slow corner the command and ring inputs read 0.2 to
0.6 ns more slack than flat timing gives (0.56 ns of setup on
``cmd_valid``). Each output also has one clock-to-output table, the late
one, so hold at the outputs reads 10 to 26 ps optimistic. Flat timing with
the netlist and parasitics has neither limitation and should be preferred.

``make views_check`` reads the views back and fails on any difference. The
netlist, parasitics and constraints of each mode, timed in OpenSTA one corner
in a session, give sign-off's worst slack in every mode at slow and fast (sign-off run
``release21`` of release 2.1, commit 6523281, its own path reports):

=====  ======  ==========  ==========  ==========  ==========
mode   corner  setup (ns)  sign-off    hold (ns)   sign-off
=====  ======  ==========  ==========  ==========  ==========
func   slow    +0.9626     +0.9626     +0.3527     +0.3527
func   fast    +4.0261     +4.0261     +0.1118     +0.1118
shift  slow    +4.0369     +4.0369     +0.3398     +0.3398
shift  fast    +22.0876    +22.0876    +0.1118     +0.1118
bist   slow    +0.9626     +0.9626     +0.3527     +0.3527
bist   fast    +4.0261     +4.0261     +0.1118     +0.1118
=====  ======  ==========  ==========  ==========  ==========

The same check times each Liberty view as one instance under the same
constraints and compares every port's setup and hold with flat timing, reads
the abstract back into OpenROAD and compares its size and pin shapes with the
DEF, requires the stream's only top cell to be ``leveler`` with the die's
outline, its seal ring and its fill, and holds every file to the size and
SHA-256 of the manifest. ``make test_views_check`` gives it the typical parasitics in place of
the slow ones, and it then fails on every slow figure (``func slow setup:
+0.4890 ns read back, sign-off +0.4207 ns``).

Pads
----

Every pad is a kit I/O cell with a 70 x 70 um bond pad on TopMetal2 just
outside its outer end, between the pad cell and the seal ring. The coordinates below are the bond pads' centres, from the
die's lower-left corner. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The names of the supply pad instances come from the
RTL and do not follow the side that each stands on.

.. include:: pads.rst

The table is written by ``make pad_table`` from the final DEF.

Supplies
--------

The core runs from ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 to 1.32 V over
the corners), five pads each, spread over all four sides. The pad ring runs
from ``IOVDD`` and ``IOVSS`` at 3.3 V nominal (3.0 to 3.6 V), two pads each,
on the top and right sides next to the reserved area. The power grid is on
TopMetal1 and TopMetal2, fed from the ten core supply pads through the pad
ring, with Metal5 straps over each SRAM.

The static IR-drop budget is 2% per rail at 1.25 times full-load power, so
1.6% at full-load power. The die has no level above it, so the whole budget
is spent inside it. On release 2.1 sign-off (run ``release21``) measured
0.28% (3.35 mV) at the full-load power of the command stream, 24.68 mW, of
which 2.38 mW are the SRAMs and 0.13 mW the pads. At 1.25 times that power
the worst drop is 0.35% (4.19 mV) on ``VDD`` and 0.25% (3.04 mV) on ``VSS``
(``make ir_map``, ``doc/ir_map.png``). A package or board that adds drop
between the supply pads and the source must hold its share outside this
budget.

At the same 1.25 times full-load power every supply wire and via carries at
most 0.242 of the DC current density limit that the kit gives for 105 C
(SG13G2 Process Specification, Maximum Current Densities), ``make grid_em``
on run ``release21``:

=============================  ===========  ========
layer                          worst ratio  margin
=============================  ===========  ========
Metal1 (rails and pin links)   0.242        4.1x
Metal2                         0.009        112x
Metal3 to Metal5               0.042        24x
Via1 to Via4                   0.024        41x
TopVia1                        0.017        58x
TopMetal1                      0.022        46x
TopVia2                        0.017        57x
TopMetal2                      0.018        56x
=============================  ===========  ========

The worst segments are the short Metal1 links between a rail and a cell's
supply pin. Each core supply pad carries 1.0 to 8.7 mA at that power
(``u_pad_vdd_t0`` 8.66 mA, ``u_pad_vss_b0`` 8.65 mA). The kit states no
current rating for its supply pad cells, so the pad currents are reported
and not judged. A package that feeds the die through fewer pads must keep
within the pad ring's own limits, which this check does not model.

Timing at the pins
------------------

Every time is at the pads and counts from the edge of the clock at its own
pad. Each input is driven by the equivalent of ``sg13g2_buf_4``. Sign-off
holds the constraints to the specification's budgets, and those that the
specification leaves to the project (the scan ports and the tester's timing
in the shift mode) to the port entries of its configuration.

=====================  ==============  ===================  ==================
clock                  period          setup uncertainty    hold uncertainty
=====================  ==============  ===================  ==================
``clk``                10 ns, 50 ns    0.3 ns               0.05 ns
                       in ``shift``
``dqs0`` to ``dqs3``   20 ns           0.6 ns               0.05 ns
``ring_clk``           100 ns          3.0 ns               0.05 ns
=====================  ==============  ===================  ==================

The strobes and the ring clock are clocks in ``func`` and ``bist`` only.

In ``func`` and ``bist`` (the latter with ``bist_mode`` held high), with
the worst slack of each port's paths at slow and fast as sign-off's
extraction gives it in ``func`` on release 2.1 (commit 6523281, run
``release21``), written by ``make port_timing``; a bound port's setup is its
slack against the bound:

=================  ===  ============  ============  ========  =======  =================  ================
port               dir  clock         max (ns)      min (ns)  load     setup slow / fast  hold slow / fast
=================  ===  ============  ============  ========  =======  =================  ================
``cmd_valid``      in   ``clk``       4.5           1.0                +3.660 / +4.662    +1.156 / +0.961
``cmd_pos[5:0]``   in   ``clk``       4.5           1.0                +3.840 / +4.762    +0.691 / +0.736
``ring_en``        in   ``ring_clk``  40.0          0.0                +49.685 / +54.007  +1.605 / +0.612
``ring_in``        in   ``ring_clk``  40.0          0.0                +53.126 / +55.426  +2.333 / +0.925
``sts_done``       out  ``clk``       8.0           0.0       10.0 pF  +5.279 / +9.039    +5.271 / +1.948
``sts_fail``       out  ``clk``       8.0           0.0       10.0 pF  +5.736 / +9.195    +4.882 / +1.817
``sts_alert``      out  ``clk``       8.0           0.0       10.0 pF  +5.532 / +9.127    +4.978 / +1.851
``ring_out``       out  ``ring_clk``  40.0          0.0       10.0 pF  +49.431 / +53.856  +6.252 / +2.371
``scan_in[1:0]``   in   ``clk``       5.0           1.0                +2.973 / +4.026    +1.108 / +1.010
``scan_out[1:0]``  out  ``clk``       5.0           0.0       2.0 pF   false path         false path
``scan_en``        in   ``clk``       5.0           1.0                held at 0          held at 0
``bist_mode``      in                 20.0 (bound)                     +8.072 / +12.495   bound
``rst_n``          in                 20.0 (bound)                     +18.163 / +19.243  bound
``ring_rst_n``     in                 20.0 (bound)                     +18.089 / +19.229  bound
``dq0..3[7:0]``    in                 40.0 (bound)                     +4.037 / +24.931   bound
``test_mode``      in                                                  held at 0          held at 0
=================  ===  ============  ============  ========  =======  =================  ================

``make port_timing`` writes this table, and the same for ``bist`` and
``shift``, from the views' netlist and a sign-off run's extraction.

The status outputs are timed with a multicycle path of two cycles for setup
and one for hold, because each value is held for two cycles. The board must
therefore sample a status output no earlier than the second ``clk`` edge
after it changes. The status flops are clocked from a buffer of their own
beside the root of the ``clk`` tree, ahead of the other registers by the
figure that the specification gives under Timing exceptions, to meet the
8 ns into 10 pF.
A bound is a ``set_max_delay -ignore_clock_latency`` from the pad with no
hold check. Every burst of a group must still start within 3 ns of its
expected time after the group adjustment, because the read eye is found by
training and not by timing.

In ``shift``, with ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n``
held high and ``bist_mode`` low, ``clk`` is the only clock:

===============================  ===  ==========  ========  =====
port                             dir  max (ns)    min (ns)  load
===============================  ===  ==========  ========  =====
``scan_in[1:0]``                 in   25          20
``cmd_valid``, ``cmd_pos[5:0]``  in   25          20
``ring_en``, ``ring_in``         in   25          20
``scan_out[1:0]``                out  5.0         0.0       2 pF
``sts_done``, ``sts_fail``       out  8.0         0.0       10 pF
``sts_alert``, ``ring_out``      out  8.0         0.0       10 pF
``dq0..3[7:0]``                  in   40 (bound)
===============================  ===  ==========  ========  =====

Resets and mode sequencing
--------------------------

``rst_n`` and ``ring_rst_n`` must each be held low for at least 400 ns with
``clk`` and ``ring_clk`` running. ``bist_mode`` and ``test_mode`` are static
and may change only while ``rst_n`` is low. On the board ``test_mode`` and
``scan_en`` are tied low.

Counting the rising edges of ``clk`` from edge 0, the first that samples
``rst_n`` high, the normal start is:

================  ============================================================
edge              event
================  ============================================================
0                 ``rst_n`` sampled high
1                 the synchronized core reset is released
2 to 65           the state SRAMs are cleared, one address an edge
65                ``READY`` is set; ``sts_done`` follows one or two cycles
                  later
66 and later      commands are accepted
R4 and later      ring frames are applied, where R4 is the fourth rising edge
                  of ``ring_clk`` after edge 66 (after edge 3 in BIST mode); a
                  frame that ends at an earlier edge can be refused
================  ============================================================

A command sampled before edge 66 is ignored, and a ring frame that arrives
while the core is in reset or in its SRAM clear is refused. The ring sees
``READY`` through a register and its two-stage synchronizer on ``ring_clk``,
so a frame whose ``ring_en`` is sampled low at the first, second or (with
metastability) third rising edge of ``ring_clk`` after edge 66 is answered as
refused. The ring needs
``ring_clk`` for at least 16 periods after ``ring_en`` falls. The host
enables the groups over the ring (``GROUP_EN`` is 0 after reset) before it
sends commands, which must be at least 12 core cycles apart.

With ``bist_mode`` high through the reset, the SRAM clear does not run and
commands are ignored. ``READY`` rises at edge 2 so that the ring can read the
registers, while the SRAM windows stay refused. To return to normal
operation, ``rst_n`` is taken low again, ``bist_mode`` is lowered, and the
normal start follows.

Test
----

The scan chains shift with ``test_mode`` and ``scan_en`` high, both resets
held high and ``clk`` at 50 ns (20 MHz). The tester drives the scan inputs
20 to 25 ns after the ``clk`` edge at its pad and strobes the outputs at the
end of the cycle. In test mode the root clock muxes put every flop on ``clk``
and the reset synchronizer is bypassed, and ``scan_en`` holds every clock gate
open.

=====  ================  =================  =====  ========  ===============
chain  input             output             flops  lockups   last flop
=====  ================  =================  =====  ========  ===============
0      ``scan_in[0]``    ``scan_out[0]``    3,725  1         ``u_ring.hold_release[1]``
1      ``scan_in[1]``    ``scan_out[1]``    3,724  9         ``u_ring.hold_release[0]``
=====  ================  =================  =====  ========  ===============

The chains cover all 7,449 flops and neither inverts. Each follows one clock
gate's branch at a time, so that neighbouring flops share most of their
clock path. The scan-shift simulation sees chain 1's first bit at its output
after 3,728 shifts, so a full load takes 3,728 shift cycles, 186 us at
20 MHz. A lockup latch (``sg13g2_dllrq_1``,
open while its launching clock is low) stands wherever a chain passes from
one functional clock domain or edge to another. Outside scan shift each scan
output shows the last flop of its chain, a known level: both chains end on
bits of the ring's ``HOLD_RELEASE`` setting, which change only when the ring
writes it, so the scan outputs stay still under traffic. The counts are from
``scripts/scan_chains.py`` on the final netlist, and the project's scan-shift
simulation shifts a pattern through both chains of the placed netlist. No
test patterns for capture have been generated.

The SRAM BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) with all-zero and all-one words on each SRAM in turn through its
BIST port, the eight 64x64 state SRAMs first and then the two 1024x64 log
SRAMs. At ten accesses a word it takes 25,600 cycles and a few between
SRAMs, about 256 us at 100 MHz, and it runs once after each reset in BIST
mode:

1. Hold ``rst_n`` low, raise ``bist_mode``, run ``clk``.
2. Release ``rst_n``. The BIST starts once the reset ends.
3. Wait for ``sts_done`` (``BIST_DONE``), or poll ``BIST_RESULT`` bit 16 over
   the ring. The testbench reads the result at cycle 32,000.
4. ``sts_fail`` (``BIST_FAIL``) high means a fault was found.
   ``BIST_RESULT`` bits 9:0 name the SRAMs that failed, state SRAMs 0 to 7 and
   log SRAMs 8 and 9.

Spare cells
-----------

The die holds 660 spare cells in 20 clusters, for a logic fix made later in
Metal1 to Metal5 and their vias alone. Each cluster contains four inverters,
six NAND2, four NOR2, two AOI21, two OAI21, two 2-input muxes, two buffers,
three scan flops with asynchronous reset and eight low tie cells, and its
instances are named ``spare_NN_KIND_M`` (``spare_07_nand2_1_3``). The clusters
stand beside the sequencer's group slices, the trackers, the checkers, the
fail log, the ring and the status port, and the run record Spare cells lists
their places.

Every spare input is tied low and every output is open, so the netlist,
the LEF abstract and the stream all contain them as unconnected logic. A
spare flop has its clock, reset, data and scan inputs tied low. It is held in
reset, draws leakage only and stands on no scan chain, so the chain lengths
in Test do not count it. An equivalence check of the hand-off netlist against
the RTL must leave the spare instances unmatched; they drive no net.

Release 1.3
-----------

Release 1.3 changes how a write of ``GROUP_EN`` acts on bursts in flight.
Up to release 1.2 a clear of a group's bit held the group at once, and every
burst of that group still in flight was logged with a framing error or no
strobe, with the sticky flags set. From release 1.3 a write of
``GROUP_EN`` flags nothing by itself. A burst accepted before a disable is
checked and logged in that group as if the group were still enabled, and one
accepted after it is not checked there. An enable checks only the bursts
accepted after the write. A host that reads the log after dropping a group
therefore sees that group's bursts in flight as ordinary results, failing
bits included. ``FORCE_HOLD`` is unchanged.

The die of release 1.3 is release 1.2's layout with the change made in
Metal1 to Metal5 (run record Metal-only patch for a group disabled during
traffic). Every cell, its place, the fill, the pads, the pins and the
outline, and all wires on TopMetal1 and TopMetal2, are those of release 1.2,
so the abstract and the pad table are unchanged. Four inputs of the
sequencer's hold logic now take a low level from the spare tie cells
``spare_00_tielo_0``, ``spare_01_tielo_3``, ``spare_04_tielo_0`` and
``spare_11_tielo_7``, and eight nets were routed anew. No spare gate or flop
is used. Its netlist, parasitics and Liberty views are those of the patched
layout (at commit 6270a6b, ``make patch``, then ``make views
VIEWS_FLOW=build/patch/flow VIEWS_DB=build/patch/flow/6_final.odb``).

Release 1.4
-----------

Release 1.4 is a new layout of the same RTL and outline as release 1.3:
the die, pads, pins and the reserved corner are unchanged, and the function
is release 1.3's. The tree of ``clk`` is built by script (specification
section Clock tree), so the registers are clocked about 2.7 ns after the
clock pad's edge at slow, against about 3.5 ns in release 1.3, and the
status flops, still on the root buffer, ahead of them. The
command inputs' setup at slow and the status outputs' setup therefore moved
against release 1.3.

Release 2.1
-----------

Release 2.1 is a new layout of both configurations with the outlines, pads
and pad positions of releases 1.4 and 2.0, so the abstracts and the pad
tables are unchanged. Two rules of the function are mended. The checker
takes each burst's entries from the one that the sequencer counted first,
so that a strobe pulse just before a preamble no longer puts a group's
checking out of step for the rest of a run, and a seed write applies to
exactly one burst, the oldest of the group whose toggle or window end has not
arrived, with the value written (interface specification, Registers). The
status flops are clocked from a buffer of their own beside the root buffer.
The port tables, the views and the timing above are release 2.1's (``make
views VIEWS_SIGNOFF=build/signoff/leveler`` on ``build/flow``, and the same
with ``CONFIG=leveler_log2k``).

Reserved area
-------------

The top-right corner of the core, from (1752.96, 1640.52) um to the core's
corner at (2449.92, 2283.12) um, is kept for the next revision's temperature
sensor. It holds no cell, and routing blockages on Metal1 to Metal5 reach
1 um beyond it. The power grid's TopMetal1 and TopMetal2 stripes cross it,
and the stream fills it with floating density squares on Activ, GatPoly and
every metal like the rest of the die. The next revision must clear that fill
where the sensor goes. The supply pads ``IOVDD``, ``IOVSS``, ``VDD`` and
``VSS`` on the top and right sides stand next to it.

Known limitations
-----------------

Sign-off's verdict on release 2.1 is SIGNOFF OPEN in both configurations, so
the die is not signed off. The one open item stands in ``signoff/pending``:

================================  ===============================================  =========================================
item                              reason                                           what stands in
================================  ===============================================  =========================================
``leveler*:routing:top_layer``    the check counts ports as wiring, and each of    ``make check_routed``, which ``make
                                  the 60 signal ports is a bond pad whose pin      signoff`` runs, finds no signal wire
                                  lies on TopMetal2, where the bond wire lands;    above Metal5 in the final DEF of either
                                  the row's key names the item, not its nets       configuration and fails on any
================================  ===============================================  =========================================

Other limitations:

* The kit's extra DRC rules were not run on the stream, which passes the
  main rules and the density rules with no marker.
* Sign-off's DRC and LVS take the kit's pad cells, bond pads and SRAMs as
  black boxes. The pad rules mark 785 places inside them where a bond pad
  meets its I/O cell, which are not counted.
* The Liberty views cover only the functional mode and carry no derate, as
  described under Views.
* The abstract blocks every layer over the whole die, and its TopMetal2
  blockage covers the bond pads as well, so a tool that reads it must take
  the pins as reachable through it.
* The output pads drive the board's 10 pF above their own Liberty limit
  (2.1 pF). Sign-off holds them to the range of their delay tables instead,
  which reach 15 pF.
* The ``dq`` inputs are not timed against their strobes. The taps found by
  training absorb the skew, and the 40 ns bound only keeps each delay line's
  wiring short.
* The layout's own timing leaves the port nets out of its extraction, as
  sign-off does, and on release 1.3 reads within 50 ps of sign-off for setup
  at slow and 25 ps for hold at fast in the functional mode (49 ps for hold
  in the shift mode, which reads 0.111 ns against 0.062 ns) (Timer correlation between the flow
  and sign-off). Only sign-off's figures count.
* The registers' clock arrivals spread over 0.21 ns at the slow corner, and
  the largest skew between two registers that a path joins is 0.16 ns at
  slow (release 2.1, ``make clock_tree`` on sign-off's parasitics), so an ECO
  that adds a path between two branches must be timed flat.

Derivative ``leveler_log2k``
----------------------------

The derivative is delivered as a die of 3,054 x 2,870 um, with the core's
lower-left corner at (360.00, 362.88) um and a core of 2,333.28 x 2,143.26
um whose top-right ninth (778.08 x 714.42 um) is the notch. Its ring holds
the same 74 pads in the same order on the same sides, spread over the larger
edges, and its seal ring stands on the die's edge as the base's does. A host
tells it from the base by ``ID``, which reads 0x4C45_0002 (0x4C45_0001 in
the base). Every other register, port and timing rule is the base's, apart
from the log's depth, window and count (interface specification, section
Configurations).

``make views CONFIG=leveler_log2k`` writes its views to
``build/views_log2k/`` with the same six kinds of file and their manifest,
and ``make views_check CONFIG=leveler_log2k`` reads them back as for the
base. Its constraints add ``constraints/log2k.sdc`` to ``func`` and
``bist``: a multicycle of two for setup and one for hold from the log SRAMs'
data outputs to their output registers, which lies inside the die and leaves
every arc at the pins as it is.

Its bond pads' centres, from the die's lower-left corner, are written by
``make pad_table CONFIG=leveler_log2k`` from its final DEF:

.. include:: pads_log2k.rst

In ``func`` and ``bist``, the worst slack of each port's paths at slow and
fast on sign-off's extraction of release 2.1 (commit 6523281, run
``release21``), written by ``make port_timing CONFIG=leveler_log2k``; a
bound port's setup is its slack against the bound. The budgets are the
base's.


=================  ===  ============  ============  ========  =======  =================  ================
port               dir  clock         max (ns)      min (ns)  load     setup slow / fast  hold slow / fast
=================  ===  ============  ============  ========  =======  =================  ================
``cmd_valid``      in   ``clk``       4.5           1.0                +3.237 / +4.529    +1.442 / +1.036
``cmd_pos[5:0]``   in   ``clk``       4.5           1.0                +3.246 / +4.536    +0.137 / +0.438
``ring_en``        in   ``ring_clk``  40.0          0.0                +48.162 / +53.427  +1.986 / +0.859
``ring_in``        in   ``ring_clk``  40.0          0.0                +53.361 / +55.443  +2.108 / +0.916
``sts_done``       out  ``clk``       8.0           0.0       10.0 pF  +5.476 / +9.118    +5.000 / +1.853
``sts_fail``       out  ``clk``       8.0           0.0       10.0 pF  +2.240 / +7.755    +8.068 / +3.116
``sts_alert``      out  ``clk``       8.0           0.0       10.0 pF  +5.859 / +9.232    +4.822 / +1.797
``ring_out``       out  ``ring_clk``  40.0          0.0       10.0 pF  +47.970 / +53.391  +7.312 / +2.711
``scan_in[1:0]``   in   ``clk``       5.0           1.0                +2.875 / +4.165    +1.316 / +0.889
``scan_out[1:0]``  out  ``clk``       5.0           0.0       2.0 pF   false path         false path
``scan_en``        in   ``clk``       5.0           1.0                held at 0          held at 0
``bist_mode``      in                 20.0 (bound)                     +7.871 / +12.155   bound
``rst_n``          in                 20.0 (bound)                     +18.079 / +19.219  bound
``ring_rst_n``     in                 20.0 (bound)                     +18.456 / +19.369  bound
``dq0..3[7:0]``    in                 40.0 (bound)                     +4.519 / +25.222   bound
``test_mode``      in                                                  held at 0          held at 0
=================  ===  ============  ============  ========  =======  =================  ================

The status outputs keep their early clock from a buffer of their own beside
the root. ``shift`` keeps the base's budgets.
