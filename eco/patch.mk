# Kept outside the build and CI. Release 1.3 is built with make patch at commit
# 6270a6b, where this file stood as mk/patch.mk (runs/release.rst, Release 2.0).

# Release 1.3 is release 1.2's layout with a patch in Metal1 to Metal5. The
# base is built from release 1.2's own commit in a folder of its own, with a
# clean environment, so that its cells, places, fill and wires are exactly
# those of that release. Release 1.3's changes stand in eco/ as patches on a
# copy of that commit, whose RTL, constraints, set-up and stream rules are the
# only ones that make patch and make patch_signoff read. make patch builds the
# base and the copy's netlist, ties the pins, routes the touched nets and
# streams the patched layout.

PATCH_BASE_COMMIT := 8b5478a
PATCH_DIR := build/patch
PATCH_BASE := $(PATCH_DIR)/base
PATCH_SRC := $(PATCH_DIR)/src
PATCH_FLOW := $(PATCH_DIR)/flow
PATCH_BASE_FLOW := $(PATCH_BASE)/build/flow
PATCH_NETLIST := $(PATCH_SRC)/build/flow/synth/leveler.v
PATCH_ENV := env -i PATH="$(PATH)" HOME="$(HOME)" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Release 1.2's signal layers and free mode pins, with which the base was
# routed. Each sequencer group's disable term, the input of the gate that
# reads group_en_q, is tied to a spare tie cell (cell, pin and the register
# expected behind the pin).
PATCH_SIGNAL_LAYERS := Metal2-Metal5
PATCH_FREE_PORTS := scan_en bist_mode
PATCH_TIES := _31856_ A2 u_core.u_sequencer.group_en_q[0] _32794_ B2 u_core.u_sequencer.group_en_q[1] \
  remap14240 A2 u_core.u_sequencer.group_en_q[2] _31851_ B2 u_core.u_sequencer.group_en_q[3]

# The layout sessions see the copy's set-up and constraints and none of the
# settings that the project's own make exports.
PATCH_LAYOUT_ENV = $(PATCH_ENV) FLOW_BUILD=$(abspath $(PATCH_FLOW)) FLOW_SETUP=$(abspath $(PATCH_SRC))/flow/setup.tcl \
  FLOW_SDC=$(abspath $(PATCH_SRC))/constraints/func.sdc FLOW_FREE_PORTS="$(PATCH_FREE_PORTS)" \
  SIGNAL_LAYERS=$(PATCH_SIGNAL_LAYERS) PATCH_TIES="$(PATCH_TIES)"

PATCH_SRC_INPUTS = $(ECO_PATCHES)
PATCH_SRC_SETTINGS := PATCH_BASE_COMMIT
PATCH_INPUTS = flow/patch.tcl flow/patch_route.tcl scripts/def_splice.py
PATCH_SETTINGS := PATCH_BASE_COMMIT PATCH_TIES PATCH_SIGNAL_LAYERS PATCH_FREE_PORTS
PATCH_BASE_INPUTS := /dev/null
PATCH_BASE_SETTINGS := PATCH_BASE_COMMIT

# eco_apply: folder, patches; release 1.2's tree with the patches applied in
# order, each tried first. Fuzz is off, so that a hunk whose context has moved
# stops the build instead of landing elsewhere.
define eco_apply
rm -rf $(1)
mkdir -p $(1)
git archive $(PATCH_BASE_COMMIT) | tar -x -C $(1)
@for eco in $(2); do \
  patch -p1 -N -f --fuzz=0 --dry-run -s -d $(1) -i $(CURDIR)/$$eco \
    || { echo "ECO FAIL: $$eco does not apply"; exit 1; }; \
  patch -p1 -N -f --fuzz=0 -s -d $(1) -i $(CURDIR)/$$eco || { echo "ECO FAIL: $$eco failed after its dry run"; exit 1; }; \
  echo "eco: $$eco applied"; \
done
endef

.PHONY: patch patch_base patch_src

patch: $(PATCH_FLOW)/6_final.gds $(PATCH_FLOW)/synth/leveler.v $(PATCH_DIR)/design.json

patch_base: $(PATCH_BASE_FLOW)/6_final.def

patch_src: $(PATCH_DIR)/stamps/patch_src.applied

# release 1.2's tree, built to its final DEF as its own make builds it
$(PATCH_BASE_FLOW)/6_final.def: $(PATCH_DIR)/stamps/patch_base.hash
	rm -rf $(PATCH_BASE)
	mkdir -p $(PATCH_BASE)/build $(PATCH_DIR)/logs
	git archive $(PATCH_BASE_COMMIT) | tar -x -C $(PATCH_BASE)
	cd $(PATCH_BASE) && $(PATCH_ENV) make build/flow/6_final.def > $(abspath $(PATCH_DIR))/logs/base.log 2>&1 \
	  || { tail -20 $(PATCH_DIR)/logs/base.log; exit 1; }

# release 1.2's tree with release 1.3's changes from eco/
$(PATCH_DIR)/stamps/patch_src.applied: $(PATCH_DIR)/stamps/patch_src.hash
	$(if $(ECO_PATCHES),,@echo "ECO FAIL: eco/ holds no patch"; exit 1)
	$(call eco_apply,$(PATCH_SRC),$(ECO_PATCHES))
	touch $@

# The netlist of record is the copy's, synthesized by its own make from its
# RTL, constraints and settings.
$(PATCH_NETLIST): $(PATCH_DIR)/stamps/patch_src.applied
	mkdir -p $(PATCH_DIR)/logs
	cd $(PATCH_SRC) && $(PATCH_ENV) SYNTH_THREADS=$(SYNTH_THREADS) make build/flow/synth/leveler.v \
	  > $(abspath $(PATCH_DIR))/logs/synth.log 2>&1 || { tail -20 $(PATCH_DIR)/logs/synth.log; exit 1; }

$(PATCH_DIR)/design.json: $(PATCH_DIR)/stamps/patch_src.applied scripts/patch_design.py
	$(PYTHON) scripts/patch_design.py --copy $(PATCH_SRC) --out $@

# pins onto spare ties, the touched nets routed with every other wire held,
# and their wires spliced into the patched DEF; the copy's final stage keeps
# that DEF and writes the netlists, parasitics and timing
$(PATCH_FLOW)/6_final.def: $(PATCH_DIR)/stamps/patch.hash $(PATCH_BASE_FLOW)/6_final.def $(PATCH_DIR)/stamps/patch_src.applied
	rm -rf $(PATCH_FLOW)
	mkdir -p $(PATCH_FLOW)/logs
	$(PATCH_LAYOUT_ENV) FLOW_INPUT_DB=$(abspath $(PATCH_BASE_FLOW)/5_2_eco.odb) \
	  $(call run_layout,flow/patch.tcl,$(PATCH_FLOW)/logs/6_1_patch.log)
	$(PATCH_LAYOUT_ENV) FLOW_INPUT_DEF=$(abspath $(PATCH_FLOW)/6_1_patch.def) \
	  $(call run_layout,flow/patch_route.tcl,$(PATCH_FLOW)/logs/6_2_patch_route.log)
	$(PYTHON) scripts/def_splice.py --patched $(PATCH_FLOW)/6_1_patch.def --routed $(PATCH_FLOW)/6_2_patch_routed.def \
	  --nets $(PATCH_FLOW)/patch_nets.txt --out $@.new
	$(PATCH_LAYOUT_ENV) FLOW_INPUT_DEF=$(abspath $@.new) \
	  $(call run_layout,$(PATCH_SRC)/flow/finish.tcl,$(PATCH_FLOW)/logs/6_finish.log)
	mv $@.new $@
	cat $(PATCH_FLOW)/reports/patch.txt

$(PATCH_FLOW)/synth/leveler.v: $(PATCH_NETLIST) $(PATCH_FLOW)/6_final.def
	rm -rf $(@D)
	cp -pr $(PATCH_SRC)/build/flow/synth $(@D)

# stream and fill by the copy's own rules
$(PATCH_FLOW)/6_final.gds: $(PATCH_FLOW)/6_final.def
	cd $(PATCH_SRC) && $(PATCH_ENV) make --no-print-directory BUILD=$(abspath $(PATCH_FLOW)) \
	  -o $(abspath $(PATCH_FLOW)/6_final.def) $(abspath $(PATCH_FLOW)/6_final.gds)

# sign-off of the patched layout, the floorplan check on its routed DEF,
# which stands in for the routing check's top-layer item, and the project's
# checks that read a sign-off run (SIGNOFF_FLAGS=--record writes
# runs/signoff.csv). The checks are the copy's own scripts, run by its own
# make, so that a later change to the working tree's checks leaves release
# 1.3's as released.
.PHONY: patch_signoff
patch_signoff: $(PATCH_FLOW)/6_final.gds $(PATCH_FLOW)/synth/leveler.v $(PATCH_DIR)/design.json
	signoff run signoff/leveler_patch.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/leveler_patch
	cd $(PATCH_SRC) && $(PATCH_ENV) $(PYTHON) scripts/check_floorplan.py --def $(abspath $(PATCH_FLOW)/6_final.def) \
	  --fit $(abspath $(PATCH_BASE_FLOW)/fit/fit.json) --settings flow/settings.mk $(CHECK_LEF)
	cd $(PATCH_SRC) && $(PATCH_ENV) make --no-print-directory power_ratio grid_em \
	  SIGNOFF_DIR=$(abspath build/signoff/leveler_patch) POWER_FLOW=$(abspath $(PATCH_FLOW)) \
	  CHECKS_DIR=$(abspath $(PATCH_DIR)/checks)

# The patch's own checks on bad input: the copy must stop at a patch that
# does not apply after eco/, the splice must refuse a net that the router
# left without wires, and the patch must refuse a pin whose register is not
# the one named (group 0's tie moved onto group 1's gate).
.PHONY: test_eco_apply test_def_splice test_patch

ECO_BAD_PATCH := tests/cases/eco/stale_sequencer.patch

test_eco_apply:
	rm -rf $(CHECKS_DIR)/tests/eco
	@$(call expect_failure,eco_apply,$(MAKE) --no-print-directory patch_src PATCH_DIR=$(CHECKS_DIR)/tests/eco \
	  ECO_PATCHES="$(ECO_PATCHES) $(ECO_BAD_PATCH)",^ECO FAIL: $(ECO_BAD_PATCH) does not apply$$)
	@test $$(grep -c '^eco: eco/[^ ]* applied$$' $(CHECKS_DIR)/tests/eco_apply.log) -eq $(words $(ECO_PATCHES)) \
	  || { echo "eco_apply: the patches in eco/ did not all apply before the bad one"; exit 1; }

test_def_splice:
	@$(call expect_failure,def_splice,$(PYTHON) scripts/def_splice.py --patched tests/cases/def_splice/patched.def \
	  --routed tests/cases/def_splice/routed.def --nets tests/cases/def_splice/nets.txt \
	  --out $(CHECKS_DIR)/tests/def_splice.def,^SPLICE FAIL: net b\[0\] has no wires)

test_patch: $(PATCH_BASE_FLOW)/6_final.def $(PATCH_DIR)/stamps/patch_src.applied
	mkdir -p $(CHECKS_DIR)/tests/patch
	@$(call expect_failure,patch,$(PATCH_LAYOUT_ENV) FLOW_BUILD=$(abspath $(CHECKS_DIR)/tests/patch) \
	  FLOW_INPUT_DB=$(abspath $(PATCH_BASE_FLOW)/5_2_eco.odb) PATCH_TIES="_32794_ B2 u_core.u_sequencer.group_en_q[0]" \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit -no_init flow/patch.tcl,is driven from u_core.u_sequencer.group_en_q\[1\])
