Layout runs
===========

Each run that decided something about the layout has a row here and a
record of its own. Timing is the layout tool's own, at the slow corner for
setup and the fast corner for hold, in the functional mode as the flow reads
it (scan enable and BIST mode free). Overflow counts the global router's gcell
edges over their adjusted capacity. DRC is the detailed router's marker count.

=====================  ==========  =========  ==========  =========  ===============  =====  ===============  =========
run                    stage       WNS (ns)   TNS (ns)    hold (ns)  overflow         DRC    area (um2)        commit
=====================  ==========  =========  ==========  =========  ===============  =====  ===============  =========
`baseline`_            routed      -5.133     -4248.9     +0.024     129 edges        69     1,935,172 (49%)  a312d7f
`scan enable`_         routed      -1.031     -15.8       +0.044     145 edges        0      not kept         1a9caf7
`status and BIST`_     routed      +0.418     0.000       +0.038     144 edges        0      1,921,853 (48%)  610cd46
`final`_               ECO, GDS    +0.352     0.000       +0.015     247 edges        0      999,531 cells    9afd07b
`sequencer fixes`_     ECO, GDS    +0.384     0.000       +0.070     not kept         0      1,001,743 cells  a28f8e8
`sequencer gating`_    ECO, GDS    +0.340     0.000       +0.004     216 edges        0      1,935,920 (48%)  4f95d6b
`queue gates`_         ECO, GDS    +0.085     0.000       +0.065     317 edges        0      1,010,098 cells  87ae19b
`repairs`_             ECO, GDS    +0.084     0.000       +0.085     317 edges        0      1,948,049 (49%)  2d22e4e
`clock tree`_          ECO, GDS    +0.958     0.000       +0.082     218 edges        0      1,891,950 (47%)  f060ac5
`idle clocks`_         ECO, GDS    +0.990     0.000       +0.096     147 edges        0      1,893,700 (47%)  5fc96f9
`spare cells`_         ECO, GDS    +1.056     0.000       +0.087     122 edges        0      1,904,090 (47%)  8b5478a
`metal patch`_         patch, GDS  +1.057     0.000       +0.087     none, 8 nets     0      1,904,090 (47%)  51615e0
`tree by script`_      ECO, GDS    +0.841     0.000       +0.084     120 edges        0      1,901,308 (47%)  881d68b
`balanced tree`_       ECO, GDS    +1.153     0.000       +0.124     128 edges        0      1,907,811 (48%)  351b664
`log2k first pass`_    ECO, GDS    +0.808     0.000       -0.101     219 edges        0      2,374,564 (47%)  26b1c51
`log2k release`_       ECO, GDS    +1.761     0.000       +0.124     171 edges        0      2,367,397 (47%)  6270a6b
`checker base`_        ECO, GDS    +0.825     0.000       +0.125     129 edges        0      1,919,213 (48%)  6523281
`checker log2k`_       ECO, GDS    +1.770     0.000       +0.126     105 edges        0      2,376,565 (48%)  6523281
=====================  ==========  =========  ==========  =========  ===============  =====  ===============  =========

.. _baseline: baseline.rst
.. _scan enable: scan_enable.rst
.. _status and BIST: status_bist.rst
.. _final: final.rst
.. _sequencer fixes: sequencer_gating.rst
.. _sequencer gating: sequencer_gating.rst
.. _queue gates: sequencer_gating.rst
.. _repairs: sequencer_gating.rst
.. _clock tree: clock_tree.rst
.. _idle clocks: power_reports.rst
.. _spare cells: spares.rst
.. _metal patch: patch13.rst
.. _log2k first pass: log2k.rst
.. _log2k release: log2k.rst
.. _checker base: checker_seed.rst
.. _checker log2k: checker_seed.rst
.. _tree by script: clock_tree.rst
.. _balanced tree: clock_tree.rst
.. _grid current: grid_em.rst
.. _strict antennas: antenna_strict.rst

The rows give the layout tool's own figures after the last ECO or repair
stage, in the functional mode. Sign-off's figures for the same layouts are in
their records. An area in cells is the cells' area without fill, as sign-off
reports it; a percentage is the layout tool's design area over the core.
Overflow counts the edges after the incremental global route that follows
repair; the ``idle clocks`` row counts the routing stage's congestion report,
since the incremental routes after it stored no markers of their own. From the ``clock tree`` row on, the flow times with sign-off's
Liberty and its kind of extraction, so its figures lie within 42 ps of
sign-off's (Timer correlation between the flow and sign-off).

``signoff.csv`` holds the main figures of the last full sign-off run of each
configuration: ``leveler`` rows from release 1.2's build (``signoff run
signoff/leveler.toml --record``) and ``leveler_patch`` rows from release
1.3's (``make patch_signoff SIGNOFF_FLAGS=--record``). It is committed as
written; the sign-off command's record check holds later runs within 2% of it.

Verification runs that decided something have records of their own:
`bench time`_ (the bench from 76 s to 19 s of simulation, and the mutant
survivors), `resets from a random start`_ (every reset in each cycle of a
ring and a FIFO transfer, random start states, and the vote-to-tap interval),
`mutant survivors`_ (tests for three survivors, one of them in the project's
own bench only, and the arguments that two more are equivalent), `SRAM models`_ (the project's SRAM models against the
kit's in lockstep) and `bench gaps`_ (the toggle in the cycle of the fourth
entry settled as a framing error, and cases for the stimuli that no run
drove).

The `release`_ record gives the builds of releases 1.0, 1.1 and 1.2 from
fresh clones, their sign-off runs with and without the release bars, and the
project's checks on them. The ``idle clocks`` row is the layout of release
1.1: the sequencer's new clock enables, chains that end on the ring's
settings, and the ECO stages' marker rounds and second repair of the
limits. The ``spare cells`` row is the layout of release 1.2: the spare
cells, the delay lines' cell kept out of repair and the routed-wire hold
repair at 0.1 ns. The supply grid's current density on it is in
`grid current`_, and the stricter antenna deck's result in
`strict antennas`_.

The ``metal patch`` row is the layout of release 1.3: release 1.2's layout,
rebuilt from its commit, with four sequencer inputs tied to spare tie cells
and 8 nets routed anew in Metal1 to Metal5 (`metal patch`_). Its figures are
those of the finish stage's timing on the patched DEF, and its overflow is
that of the global route of the 8 nets alone.

The `stricter antenna check`_ ran the kit's antenna deck, made stricter for
nets into the pads, on release 1.1's GDS and found no marker.

The `power reports`_ give the three workloads' power at the typical and slow
corners by class and by unit, the shared part of one group's power, and the
static IR drop map at 1.25 times full-load power. The `timer correlation`_
explains why the flow read +0.084 ns where sign-off read +0.421 ns on the same
layout.

.. _bench time: bench_time.rst
.. _resets from a random start: resets_random.rst
.. _mutant survivors: mutants.rst
.. _SRAM models: sram_lockstep.rst
.. _bench gaps: bench_gaps.rst
.. _power reports: power_reports.rst
.. _release: release.rst
.. _timer correlation: timer_correlation.rst
.. _stricter antenna check: antenna_strict.rst
