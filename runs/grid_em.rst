Supply grid current density
===========================

Sign-off's ir check judges the static drop of ``VDD`` and ``VSS`` but not the
current density of the grid. ``make grid_em`` judges every wire and via of
both nets against the kit's DC limits, at 1.25 times sign-off's full-load
power, and reports the current that each core supply pad carries. It ends
with ``GRID_EM PASS`` or ``GRID_EM FAIL``.

Method
------

The check reads four kinds of input:

- sign-off's ``ir`` folder, whose ``VDD.current.csv`` and ``VSS.current.csv``
  hold the current of every resistor of the solved network (its two nodes by
  layer and place, and the current in amperes), and whose logs give each
  net's power and resistor count
- the final DEF, for the special wiring, the generated vias with their cut
  arrays, the placed cells and the nets' own pins
- the cell, pad, bond pad and SRAM LEF files, for the supply pin shapes that
  the network also runs through
- the kit's technology LEF, for the layer order and each layer's
  ``DCCURRENTDENSITY AVERAGE``

A static current scales with the power, so sign-off's currents are
multiplied by 1.25, as ``make ir_map`` does with its drops. A wire's limit
is the density times its width, where the width is the extent across the
current of the widest DEF or pin rectangle that holds both nodes. Where no
one rectangle holds both, the narrower of the two nodes' widths is taken.
Each via resistor is assigned to the DEF via whose metal lies nearest its
two nodes, and the currents of every resistor of a via are added. A via's
limit is the per-cut figure times its cut count.

The pad current is the sum of the currents that leave the bond pad area
where sign-off feeds the net, on every layer. The pads of each net must
carry the net's logged power divided by 1.2 V, within 1%, and the number of
segments must equal the logged resistor count. A missing, empty or
unparsed file, a layer that the technology LEF lacks, a node that no shape
holds, or no segment at all fails the check.

Limits
------

The technology LEF gives these figures, which the check reads at run time.

==========================  ====================  ======================
layer                       wires (mA/um)         vias (mA per cut)
==========================  ====================  ======================
Metal1                      1
Metal2 to Metal5            2
Via1 to Via4                                      0.4
TopVia1                                           1.4
TopMetal1                   15
TopVia2                                           10
TopMetal2                   16
==========================  ====================  ======================

The same figures stand in the SG13G2 Process Specification (Rev. 1.2),
section 2.15 "Maximum Current Densities", which gives the vias per via, not
per area, so the LEF's cut-layer figure is read as mA per cut. Its
measurement note A.v in the appendix states the condition: under 0.01%
failures in 11 years of operation at 105 C. The same table allows a fixed
0.36 mA in Metal1 from 0.16 to 0.36 um wide and 0.6 mA in Metal2 to Metal5
from 0.2 to 0.3 um wide, which is never below density times width, so the
LEF's figure is the stricter one there.

Run
---

The layout is the first spare-cell layout that closed its markers, which
commit 1618005 builds (the layout of sign-off run ``full12d``). Sign-off ran
its power and ir checks alone on that layout (FLOW stands for its flow folder):

::

  signoff run signoff/leveler.toml --only ir,power -D flow=FLOW -j 4 --out build/signoff
  make grid_em SIGNOFF_DIR=build/signoff POWER_FLOW=FLOW

Sign-off found 23.949 mW at typical (1.20 V, 25 C) and a worst drop of
3.70 mV (0.31%) on ``VDD`` and 2.57 mV on ``VSS``. Its network has 349,994
resistors on ``VDD`` and 347,316 on ``VSS``. The check took 22 s and
judged 683,605 wires and vias:

::

  grid_em: VDD: 24.812 mA over 5 pads, which is the net's power at 1.2 V within 1%
  grid_em: VSS: 24.812 mA over 5 pads, which is the net's power at 1.2 V within 1%
  GRID_EM PASS worst ratio 0.2213 on Metal1 of VSS, 683605 wires and vias

The worst segment of each layer over both nets, at 1.25 times full-load
power, beside the number of wires or vias judged on the layer:

==========  ======  ========  =========  ========  ======  ==============================
layer       judged  current   limit      ratio     margin  worst (net, place in um)
                    (mA)      (mA)
==========  ======  ========  =========  ========  ======  ==============================
Metal1      566476  0.0553    0.250      0.2213    4.5x    VSS, 2407.0, 982.8
Via1        10151   0.0615    2.0        0.0308    32.5x   VDD, 1545.4, 926.1
Metal2      2554    0.0046    0.580      0.0080    125x    VDD, 2469.2, 979.0
Via2        10151   0.0615    2.0        0.0308    32.5x   VDD, 1545.4, 926.1
Metal3      3092    1.4725    36.0       0.0409    24.4x   VDD, 2501.0, 1650.0
Via3        10151   0.0615    2.0        0.0308    32.5x   VDD, 1545.4, 926.1
Metal4      10844   1.2925    31.6       0.0409    24.4x   VDD, 2522.1, 1650.0
Via4        18039   0.0615    2.0        0.0308    32.5x   VDD, 1545.4, 926.1
Metal5      8124    1.4725    36.0       0.0409    24.4x   VDD, 2521.0, 1650.0
TopVia1     14129   0.0615    2.8        0.0220    45.5x   VDD, 1545.4, 926.1
TopMetal1   15618   5.6313    270        0.0209    47.9x   VDD, 289.0, 420.5
TopVia2     2189    0.1714    10.0       0.0171    58.4x   VDD, 411.4, 565.5
TopMetal2   12087   0.6115    35.2       0.0174    57.6x   VDD, 2375.3, 1623.9
==========  ======  ========  =========  ========  ======  ==============================

The ten worst segments are all on Metal1, where the solver joins a row's
rail to a cell's own supply pin, and their width is that of the cell's pin
(0.25 to 0.27 um):

::

  net   layer      kind  location (um)                                width/cuts       mA  limit mA   ratio
  VSS   Metal1     wire  (2407.005, 982.800)-(2407.095, 983.225)        0.250 um   0.0553     0.250  0.2213
  VSS   Metal1     wire  (2404.730, 983.180)-(2404.955, 982.505)        0.260 um   0.0553     0.260  0.2128
  VSS   Metal1     wire  (2404.955, 982.505)-(2404.990, 982.800)        0.260 um   0.0553     0.260  0.2128
  VDD   Metal1     wire  (2407.010, 986.580)-(2407.050, 986.245)        0.260 um   0.0397     0.260  0.1527
  VDD   Metal1     wire  (363.560, 449.267)-(363.640, 450.372)          0.260 um   0.0397     0.260  0.1526
  VDD   Metal1     wire  (363.380, 449.820)-(363.560, 449.267)          0.260 um   0.0397     0.260  0.1526
  VDD   Metal1     wire  (2418.750, 1296.540)-(2418.900, 1297.170)      0.270 um   0.0402     0.270  0.1491
  VDD   Metal1     wire  (2418.900, 1297.170)-(2419.020, 1295.910)      0.270 um   0.0402     0.270  0.1491
  VDD   Metal1     wire  (387.560, 457.380)-(387.625, 456.827)          0.260 um   0.0385     0.260  0.1481
  VDD   Metal1     wire  (389.780, 456.925)-(389.975, 457.932)          0.260 um   0.0366     0.260  0.1408

The rails themselves (0.44 um) reach a ratio of 0.1321, with 0.0581 mA at
(2422.3, 979.0) on ``VDD``. The largest currents run in the pad ring and in
the feeds from the bond pads, which are wide, so the upper layers keep a
margin of more than 20 times.

Supply pads
-----------

The pad library's documentation gives timing, leakage and drive strength but
no current rating for ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``, so the
pads' currents are reported and not judged. The feed is the bond pad's
centre.

==============  =================  ===  ==============  ============
pad             cell               net  feed (um)       current (mA)
==============  =================  ===  ==============  ============
u_pad_vdd_t0    sg13g2_IOPadVdd    VDD  2705.0, 1726.0  8.464
u_pad_vdd_r0    sg13g2_IOPadVdd    VDD  1845.0, 2541.0  0.964
u_pad_vdd_l1    sg13g2_IOPadVdd    VDD  1405.0, 105.0   2.101
u_pad_vdd_l0    sg13g2_IOPadVdd    VDD  105.0, 2278.0   5.800
u_pad_vdd_b0    sg13g2_IOPadVdd    VDD  105.0, 368.0    7.484
u_pad_vss_t0    sg13g2_IOPadVss    VSS  2705.0, 1898.0  5.915
u_pad_vss_r0    sg13g2_IOPadVss    VSS  2029.0, 2541.0  1.209
u_pad_vss_l0    sg13g2_IOPadVss    VSS  2438.0, 105.0   5.278
u_pad_vss_b1    sg13g2_IOPadVss    VSS  372.0, 105.0    4.048
u_pad_vss_b0    sg13g2_IOPadVss    VSS  105.0, 1323.0   8.362
==============  =================  ===  ==============  ============

The pads share the load unevenly. The two pads on the top edge above the
notch (``u_pad_vdd_r0``, ``u_pad_vss_r0``) carry about 1 mA each, and the
busiest carry about 8.5 mA.

Failing case
------------

``make test_grid_em`` copies the DEF, narrows the first ``VDD`` strap on
TopMetal2 (at y = 2153.08 um) from 2.2 um to 10 nm, and runs the check on
that copy with the same currents. The check fails on 72 segments of that
strap, and the first reason is:

::

  grid_em: over the limit: VDD TopMetal2 (2375.300, 2153.080)-(2385.300, 2153.080) 0.010 um wide carries 0.4799 mA against 0.1600 mA
  GRID_EM FAIL 72 over the limit, worst ratio 2.9992 on TopMetal2 of VDD, 683605 wires and vias

Left out
--------

Sign-off leaves the pads' own current out of its network, and it joins a
pad's bond-pad strip to the pad's supply ring inside the pad cell without a
resistor, so the pad cell's own metal is not judged. The width of a segment
comes from single rectangles and is never wider than the metal there, but
a segment that runs between two shapes takes the narrower node's width,
which need not be the narrowest point between them. The kit's figures are
average DC limits at 105 C, so peak and RMS current are not judged.

Release 1.2
-----------

On release 1.2 (commit 8b5478a), ``make signoff`` ran the check on sign-off
run ``release12``, whose layout differs from the one above by the hold
repair at 0.1 ns:

::

  grid_em: VDD: 24.820 mA over 5 pads, which is the net's power at 1.2 V within 1%
  grid_em: VSS: 24.821 mA over 5 pads, which is the net's power at 1.2 V within 1%
  GRID_EM PASS worst ratio 0.2214 on Metal1 of VSS, 684693 wires and vias

Every layer's margin is the same as above to the first decimal, and the pads
carry 0.964 to 8.468 mA.
