Release 1.3 changes
===================

Release 1.3 is release 1.2 (commit 8b5478a) with the changes below. Each
file is the output of ``git diff 8b5478a 51615e0`` on the paths that its
first lines name, so none is edited by hand. ``make patch`` applies them in
the order of their names, with ``patch -p1`` and no fuzz, to a copy of
release 1.2's tree in ``build/patch/src``. A patch that does not apply stops
make with ``ECO FAIL: eco/NAME.patch does not apply``.

===========================  =================================================
file                         content
===========================  =================================================
``1_sequencer.patch``        the RTL change: a ``GROUP_EN`` write no longer
                             forces hold (``rtl/burst_sequencer.sv``)
``2_sequencer_tests.patch``  the test change: the ``commands`` run, the
                             reference model and its generated cases
``3_spec.patch``             the specification's text for that rule
``4_patch_flow.patch``       the layout set-up and final stage that the patch
                             needs: a design read from DEF, and a spliced DEF
                             kept as it is
===========================  =================================================

The copy's RTL, constraints and settings give the netlist of record, and its
set-up and stream rules are the ones that the patched layout is made with.
``signoff/leveler_patch.toml`` reads the design, the testbench files and the
constraints from the copy as well. At commit 6270a6b, where ``eco/patch.mk``
stood as ``mk/patch.mk``, release 1.3 is built with ``make patch`` and
judged with ``make patch_signoff``, which runs the sign-off command with that
configuration and then the copy's own floorplan check, power ratios and
supply grid current density on the patched layout. The make include, these
patches and the scripts that only they use are kept in the tree, outside the
build and CI.
