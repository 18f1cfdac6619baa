# Release 1.3 is release 1.2's layout with a patch in Metal1 to Metal5. The
# base is built from release 1.2's own commit in a folder of its own, with a
# clean environment, so that its cells, places, fill and wires are exactly
# those of that release. make patch builds the base, ties the pins, routes
# the touched nets and streams the patched layout.

PATCH_BASE_COMMIT := 8b5478a
PATCH_DIR := build/patch
PATCH_BASE := $(PATCH_DIR)/base
PATCH_FLOW := $(PATCH_DIR)/flow
PATCH_BASE_FLOW := $(PATCH_BASE)/build/flow
PATCH_ENV := env -i PATH="$(PATH)" HOME="$(HOME)" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp

PATCH_INPUTS = flow/setup.tcl flow/patch.tcl flow/patch_route.tcl flow/finish.tcl scripts/def_splice.py $(SDC)
PATCH_SETTINGS := PATCH_BASE_COMMIT PATCH_TIES SIGNAL_LAYERS FLOW_FREE_PORTS
PATCH_BASE_INPUTS := /dev/null
PATCH_BASE_SETTINGS := PATCH_BASE_COMMIT
PATCH_SYNTH_INPUTS = $(SYNTH_INPUTS)
PATCH_SYNTH_SETTINGS = $(SYNTH_SETTINGS)

.PHONY: patch patch_base

# the stream of the patched layout is made by a second make on its folder,
# which takes the full flow's rules alone
ifneq ($(BUILD),$(PATCH_FLOW))

patch: $(PATCH_FLOW)/6_final.gds $(PATCH_FLOW)/synth/leveler.v

patch_base: $(PATCH_BASE_FLOW)/6_final.def

# release 1.2's tree, built to its final DEF as its own make builds it
$(PATCH_BASE_FLOW)/6_final.def: $(PATCH_DIR)/stamps/patch_base.hash
	rm -rf $(PATCH_BASE)
	mkdir -p $(PATCH_BASE)/build $(PATCH_DIR)/logs
	git archive $(PATCH_BASE_COMMIT) | tar -x -C $(PATCH_BASE)
	cd $(PATCH_BASE) && $(PATCH_ENV) make build/flow/6_final.def > $(abspath $(PATCH_DIR))/logs/base.log 2>&1 \
	  || { tail -20 $(PATCH_DIR)/logs/base.log; exit 1; }

# pins onto spare ties, the touched nets routed with every other wire held,
# and their wires spliced into the patched DEF
$(PATCH_FLOW)/6_final.def: $(PATCH_DIR)/stamps/patch.hash $(PATCH_BASE_FLOW)/6_final.def
	rm -rf $(PATCH_FLOW)
	mkdir -p $(PATCH_FLOW)/logs
	FLOW_BUILD=$(abspath $(PATCH_FLOW)) FLOW_INPUT_DB=$(abspath $(PATCH_BASE_FLOW)/5_2_eco.odb) \
	  $(call run_layout,flow/patch.tcl,$(PATCH_FLOW)/logs/6_1_patch.log)
	FLOW_BUILD=$(abspath $(PATCH_FLOW)) FLOW_INPUT_DEF=$(abspath $(PATCH_FLOW)/6_1_patch.def) \
	  $(call run_layout,flow/patch_route.tcl,$(PATCH_FLOW)/logs/6_2_patch_route.log)
	$(PYTHON) scripts/def_splice.py --patched $(PATCH_FLOW)/6_1_patch.def --routed $(PATCH_FLOW)/6_2_patch_routed.def \
	  --nets $(PATCH_FLOW)/patch_nets.txt --out $@.new
	FLOW_BUILD=$(abspath $(PATCH_FLOW)) FLOW_INPUT_DEF=$(abspath $@.new) \
	  $(call run_layout,flow/finish.tcl,$(PATCH_FLOW)/logs/6_finish.log)
	mv $@.new $@
	cat $(PATCH_FLOW)/reports/patch.txt

# the netlist of record is the new RTL's, synthesized here for equivalence
$(PATCH_FLOW)/synth/leveler.v: $(PATCH_DIR)/stamps/patch_synth.hash $(PATCH_FLOW)/6_final.def
	$(call run_synthesis,$(PATCH_FLOW)/synth,$(RTL),$(SDC))

# stream and fill as for the full flow's layout
$(PATCH_FLOW)/6_final.gds: $(PATCH_FLOW)/6_final.def
	$(MAKE) --no-print-directory BUILD=$(PATCH_FLOW) -o $(abspath $(PATCH_FLOW)/6_final.def) -o $(PATCH_FLOW)/6_final.def \
	  $(PATCH_FLOW)/6_final.gds

endif

# sign-off of the patched layout, the floorplan check on its routed DEF,
# which stands in for the routing check's top-layer item, and the project's
# checks that read a sign-off run (SIGNOFF_FLAGS=--record writes
# runs/signoff.csv)
.PHONY: patch_signoff
patch_signoff: $(PATCH_FLOW)/6_final.gds $(PATCH_FLOW)/synth/leveler.v
	signoff run signoff/leveler_patch.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/leveler_patch
	$(PYTHON) scripts/check_floorplan.py --def $(PATCH_FLOW)/6_final.def --fit $(PATCH_BASE_FLOW)/fit/fit.json \
	  --settings flow/settings.mk $(CHECK_LEF)
	$(MAKE) --no-print-directory power_ratio grid_em SIGNOFF_DIR=build/signoff/leveler_patch POWER_FLOW=$(PATCH_FLOW) \
	  CHECKS_DIR=$(PATCH_DIR)/checks

# The patch's own checks on bad input: the splice must refuse a net that the
# router left without wires, and the patch must refuse a pin whose register
# is not the one named (group 0's tie moved onto group 1's gate).
.PHONY: test_def_splice test_patch

test_def_splice:
	@$(call expect_failure,def_splice,$(PYTHON) scripts/def_splice.py --patched tests/cases/def_splice/patched.def \
	  --routed tests/cases/def_splice/routed.def --nets tests/cases/def_splice/nets.txt \
	  --out $(CHECKS_DIR)/tests/def_splice.def,^SPLICE FAIL: net b\[0\] has no wires)

test_patch: $(PATCH_BASE_FLOW)/6_final.def
	mkdir -p $(CHECKS_DIR)/tests/patch
	@$(call expect_failure,patch,FLOW_BUILD=$(abspath $(CHECKS_DIR)/tests/patch) \
	  FLOW_INPUT_DB=$(abspath $(PATCH_BASE_FLOW)/5_2_eco.odb) PATCH_TIES="_32794_ B2 u_core.u_sequencer.group_en_q[0]" \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit -no_init flow/patch.tcl,is driven from u_core.u_sequencer.group_en_q\[1\])
