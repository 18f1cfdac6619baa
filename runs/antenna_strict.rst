Stricter antenna check
======================

The pad cells' LEF carries no antenna values, so the router's antenna check
cannot judge a core net that ends on a pad's input. Sign-off's help on
closing (section ihp-sg13g2) gives a stricter run-time copy of the kit's
antenna deck for such nets. The kit's deck takes a net as protected when any
diffusion joins it, even one that only a higher metal reaches, and then holds
it to the ratio with a diode (20,000). The copy judges every net by the ratio
without a diode (200), and counts a layer's area as zero only where that
layer or one below it already joins the gate to diffusion. A ratio up to 220
may stand.

``make antenna_strict`` writes the copy into the build folder, runs it on a
final GDS and summarises the report by rule and by marked gate, with the
instance, pin and net that the DEF gives at the gate's place. It ends with
``ANTENNA PASS`` or ``ANTENNA FAIL``, and a missing or unreadable report
fails. It is not part of ``make ci``.

Release 1.2
-----------

The release build of release 1.2 (commit 8b5478a, record Releases) ran it on
its own final GDS, beside the ``--release`` sign-off run:

::

  make antenna_strict ANTENNA_GDS=build/flow/6_final.gds ANTENNA_THREADS=6

The deck ran on six threads for 3,450 s (57.5 minutes) while the sign-off
run used eight more.

::

  antenna: report build/antenna/6_final/antenna.lyrdb, deck run time 57.5 min
  rule                  limit  markers   failing  worst ratio
  ANTENNA PASS: 0 markers on 0 gates of 0 nets, none beyond a ratio of 220

No net of the die, the spare cells' tie nets included, reaches a ratio of
200, so the flow is unchanged.

Release 1.1
-----------

The GDS and DEF of release 1.1 (commit 5fc96f9, built from a fresh clone as
the release record describes) were read where that build left them:

::

  make antenna_strict ANTENNA_GDS=RELEASE/build/flow/6_final.gds ANTENNA_DIR=build/antenna/release11

RELEASE stands for the clone's folder.

The deck ran on three threads for 2,570 s (42.8 minutes) and took at most
3.3 GB. It read 63.4 million polygons over the die of 2,810 x 2,646 um.

::

  antenna: report build/antenna/release11/antenna.lyrdb, deck run time 42.8 min
  rule                  limit  markers   failing  worst ratio
  ANTENNA PASS: 0 markers on 0 gates of 0 nets, none beyond a ratio of 220

=============================================  =====  =======
rule                                           limit  markers
=============================================  =====  =======
Ant.a, poly over field to gate                 200    0
Ant.c, contact to gate                         20     0
Ant.b, Metal1 to TopMetal2, cumulative         200    0
Ant.d, Via1 to TopVia2, cumulative             20     0
Ant.g, Ant.h, Ant.i, diode size and wells             0
=============================================  =====  =======

No net reaches a ratio of 200, so no pad and no net needs a fix, and the
flow is unchanged.

Pads
----

Of the 74 pads, 54 are inputs (``sg13g2_IOPadIn``), 6 are outputs
(``sg13g2_IOPadOut16mA``) and 14 carry supplies. Only the outputs have a pin
that the core drives (``c2p``), and no pad has an enable pin. An input pad's
``p2c`` is driven by the pad, whose diffusion protects the core gates on that
net.

Inside ``sg13g2_IOPadOut16mA`` the ``c2p`` pin joins 3.66 um2 of gate and
4.5 um2 of diffusion on Metal2 or below, with 53.8 um2 of Metal2 and 5.2 um2
of Metal1 (the cell's own layout, with the deck's connections up to Metal2).
Every core wire reaches that pin on Metal2 or above, where the gate is
already joined to diffusion, so the stricter deck counts no metal against the
pad's gates however long the wire is.

Two clips of the release GDS (300 x 360 um at the top edge, around
``u_pad_sts_done`` and the top row of cells) confirm both sides. Each run
took under 30 s.

==============================================================  ========  =================
clip                                                            markers   worst ratio
==============================================================  ========  =================
as built                                                        0
10,000 um2 of Metal2 added on ``c2p`` of ``u_pad_sts_done``     0
221 um2 of Metal2 added on pin A of ``load_slew12584``          36        379.5
==============================================================  ========  =================

The last clip marks the six gate fingers of that ``sg13g2_buf_8`` (0.725 um2
of gate), each from Metal2 to TopMetal2, at a ratio of 305.4 on Metal2 and
379.5 above, where the clipped route of its own net joins. The summary names
``load_slew12584``, pin A, net ``net12583``.

Bad case
--------

``make test_antenna_strict`` runs the check on a committed case written by
``tests/cases/antenna/long_wire.py``. Three gates of 0.065 um2 each end a
200 um Metal2 wire. One has no diode, one has a diode that only a hop over
Metal3 joins, and one has a diode joined on Metal2.

=====================  ==============  ===============
gate                   stricter deck   kit's deck
=====================  ==============  ===============
``no_diode``           619.7, marked   619.7, marked
``high_diode``         619.7, marked   passed
``low_diode``          passed          passed
=====================  ==============  ===============

The check fails with 12 markers on the two gates and names both nets. The
summary also fails a report that is not a report database.

Not checked
-----------

The flow's current layout was not run, only release 1.1's GDS. The summary
takes a marked gate's pin to be the nearest input pin of the cell around it,
which is exact for cells with one input and a guess for others. In the copy
of the deck the rules with a diode (Ant.e, Ant.f) never apply, since it
judges every net without one. The pad cell's figures and the three clips
were made in the build folder with KLayout's Python module, and those
scripts are not committed.
