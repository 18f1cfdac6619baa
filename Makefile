# configuration: leveler (the 1,024-entry log) or leveler_log2k, each with
# its own design file, settings and build folder
CONFIG ?= leveler
ifneq ($(CONFIG),leveler)
include flow/$(CONFIG).mk
endif
include flow/settings.mk
PYTHON ?= python3
DESIGN_FILE ?= design.json
SYNTH_DEFINES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_FILE))
export LOG_MACRO ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

BUILD := $(if $(filter leveler,$(CONFIG)),build/flow,build/$(CONFIG))
STAMPS := $(BUILD)/stamps

RTL := rtl/leveler.sv $(filter-out rtl/leveler.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc
NETLIST := $(BUILD)/synth/leveler.v

export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_SDC := $(abspath $(SDC))
export FLOW_FIT := $(abspath $(BUILD)/fit/fit.tcl)

.PHONY: all synth fit floorplan place cts route balance eco eco_repair eco_hold finish views gds clock_tree image layout_image signoff check_floorplan check_routed test_check_floorplan clean FORCE
all: place check_floorplan

# each stage is redone when the content of its committed inputs or settings
# changes; the files that earlier stages write count by date, as make counts them
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl
SYNTH_SETTINGS := TAPS SYNTH_EFFORT SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_MIN_BITS SYNTH_DEFINES LOG_MACRO
FIT_INPUTS := $(NETLIST) scripts/fit.py
FIT_SETTINGS := CORE_UTILIZATION CORE_SIZE CORE_ASPECT CELL_GROWTH BAND_DEPTH MACRO_HALO CHANNEL_USAGE LOG_MACRO LOG_STACK LOG_TOP_GAP \
  CHANNEL_LENGTHWISE PITCH_VERTICAL PITCH_HORIZONTAL ROW_HEIGHT SITE_WIDTH CORE_TO_PADS IO_LENGTH \
  IO_BONDPAD_SIZE IO_SEALRING_OFFSET PADS_LEFT PADS_BOTTOM
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) $(BUILD)/fit/fit.tcl flow/setup.tcl flow/floorplan.tcl \
  flow/pads.tcl flow/macros.tcl flow/regions.tcl flow/scan_swap.tcl flow/pdn.tcl flow/checks.tcl
FLOORPLAN_SETTINGS := LOG_MACRO FLOW_FREE_PORTS BAND_DEPTH BAND_LANE_DEPTH PADS_LEFT PADS_BOTTOM PADS_TOP PADS_RIGHT MACRO_HALO ROW_HEIGHT KEEP_MASTERS KEEP_NET_MASTERS IO_LENGTH \
  IO_BONDPAD_SIZE IO_SEALRING_OFFSET
PLACE_INPUTS := $(BUILD)/2_floorplan.def $(SDC) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl flow/checks.tcl
PLACE_SETTINGS := PLACE_DENSITY SCAN_SYNC_FIRST SCAN_CHAIN_END SIGNAL_LAYERS FLOW_FREE_PORTS \
  SPARE_UNITS SPARE_CLUSTER SPARE_GRID SPARE_KEEPOUT MACRO_HALO ROW_HEIGHT
CTS_INPUTS := $(BUILD)/3_place.def $(SDC) flow/setup.tcl flow/cts.tcl flow/clock_trunk.tcl flow/checks.tcl $(FLOW_TOOL_HOOK_FILES)
CTS_SETTINGS := CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_ADVANCE CLOCK_ADVANCE_SRAM HOLD_SLACK_MARGIN SIGNAL_LAYERS FLOW_FREE_PORTS CLOCK_LAYERS \
  CLOCK_REGIONS CLOCK_HUB_FANOUT CLOCK_ROOT_DROP CLOCK_CELL_TRUNK CLOCK_CELL_TAP CLOCK_CELL_UPPER CLOCK_CELL_LEAF CLOCK_LEAF_SPAN CLOCK_UPPER_SPAN \
  CLOCK_CELL_PASS CLOCK_CELL_STATUS CLOCK_SLEW_TARGET CLOCK_ADVANCE_REACH
ROUTE_INPUTS := $(BUILD)/4_cts.def $(SDC) flow/setup.tcl flow/route.tcl flow/checks.tcl
ROUTE_SETTINGS := HOLD_SLACK_MARGIN SIGNAL_LAYERS FLOW_FREE_PORTS CLOCK_LAYERS
BALANCE_INPUTS := $(BUILD)/5_route.def $(SDC) flow/setup.tcl flow/clock_balance.tcl flow/checks.tcl
BALANCE_SETTINGS := SIGNAL_LAYERS FLOW_FREE_PORTS CLOCK_LAYERS CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_AIM CLOCK_BALANCE_SLEW \
  CLOCK_BALANCE_FAST_WEIGHT CLOCK_BALANCE_EARLY CLOCK_BALANCE_LARGEST CLOCK_TAP_WINDOW CLOCK_ADVANCE CLOCK_ADVANCE_SRAM_FAST CLOCK_ADVANCE_REACH
ECO_INPUTS := $(BUILD)/5_0_balance.def $(SDC) flow/setup.tcl flow/eco.tcl flow/checks.tcl
ECO_SETTINGS := SIGNAL_LAYERS FLOW_FREE_PORTS HOLD_SLACK_MARGIN ECO_MARKER_ROUNDS CLOCK_LAYERS
ECO_REPAIR_INPUTS := $(BUILD)/5_1_eco.def constraints/shift.sdc flow/setup.tcl flow/eco_repair.tcl flow/checks.tcl
ECO_REPAIR_SETTINGS := SIGNAL_LAYERS ECO_CAP_MARGIN ECO_SHIFT_HOLD_MARGIN ECO_MARKER_ROUNDS CLOCK_LAYERS
ECO_HOLD_INPUTS := $(BUILD)/5_2_eco.def $(SDC) flow/setup.tcl flow/eco_hold.tcl flow/checks.tcl
ECO_HOLD_SETTINGS := SIGNAL_LAYERS FLOW_FREE_PORTS HOLD_SLACK_MARGIN ECO_MARKER_ROUNDS CLOCK_LAYERS
FINISH_INPUTS := $(BUILD)/5_3_hold.def $(SDC) flow/setup.tcl flow/finish.tcl
FINISH_SETTINGS := FLOW_FREE_PORTS
GDS_INPUTS := scripts/gds.py scripts/fill.py
GDS_SETTINGS := LOG_MACRO

define stage_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out $(BUILD)/%,$($(call upper,$*)_INPUTS)); \
   echo '$(foreach v,$($(call upper,$*)_SETTINGS),$(v)=$($(v)))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/%.hash: FORCE
	$(stage_hash)

$(PATCH_DIR)/stamps/%.hash: FORCE
	$(stage_hash)

upper = $(shell echo $(1) | tr a-z A-Z)

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash
	$(call run_synthesis,$(BUILD)/synth,$(RTL),$(SDC))

fit: $(BUILD)/fit/fit.tcl
$(BUILD)/fit/fit.tcl: $(STAMPS)/fit.hash $(NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) scripts/fit.py --netlist $(NETLIST) --tcl $@ --json $(BUILD)/fit/fit.json

floorplan: $(BUILD)/2_floorplan.def
$(BUILD)/2_floorplan.def: $(STAMPS)/floorplan.hash $(BUILD)/fit/fit.tcl
	@mkdir -p $(BUILD)/logs
	FLOW_NETLIST=$(abspath $(NETLIST)) $(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)

place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(STAMPS)/place.hash $(BUILD)/2_floorplan.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/2_floorplan.odb) $(call run_layout,flow/place.tcl,$(BUILD)/logs/3_place.log)

cts: $(BUILD)/4_cts.def
$(BUILD)/4_cts.def: $(STAMPS)/cts.hash $(BUILD)/3_place.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/3_place.odb) $(call run_layout,flow/cts.tcl,$(BUILD)/logs/4_cts.log)

route: $(BUILD)/5_route.def
$(BUILD)/5_route.def: $(STAMPS)/route.hash $(BUILD)/4_cts.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/4_cts.odb) $(call run_layout,flow/route.tcl,$(BUILD)/logs/5_route.log)

# the clk tree evened out on its routed wires, ahead of the hold repair
balance: $(BUILD)/5_0_balance.def
$(BUILD)/5_0_balance.def: $(STAMPS)/balance.hash $(BUILD)/5_route.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_route.odb) $(call run_layout,flow/clock_balance.tcl,$(BUILD)/logs/5_0_balance.log)

eco: $(BUILD)/5_1_eco.def
$(BUILD)/5_1_eco.def: $(STAMPS)/eco.hash $(BUILD)/5_0_balance.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_0_balance.odb) $(call run_layout,flow/eco.tcl,$(BUILD)/logs/5_1_eco.log)

finish: $(BUILD)/6_final.def $(BUILD)/6_final.gds
# load limits and shift-mode hold, timed with the shift constraints alone
eco_repair: $(BUILD)/5_2_eco.def
$(BUILD)/5_2_eco.def: $(STAMPS)/eco_repair.hash $(BUILD)/5_1_eco.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_1_eco.odb) FLOW_SDC=$(abspath constraints/shift.sdc) FLOW_FREE_PORTS= \
	  $(call run_layout,flow/eco_repair.tcl,$(BUILD)/logs/5_2_eco.log)

eco_hold: $(BUILD)/5_3_hold.def
$(BUILD)/5_3_hold.def: $(STAMPS)/eco_hold.hash $(BUILD)/5_2_eco.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_2_eco.odb) $(call run_layout,flow/eco_hold.tcl,$(BUILD)/logs/5_3_hold.log)

$(BUILD)/6_final.def: $(STAMPS)/finish.hash $(BUILD)/5_3_hold.def
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_3_hold.odb) $(call run_layout,flow/finish.tcl,$(BUILD)/logs/6_finish.log)

# stream: the kit's cell layouts, a seal ring on the die's edge, then fill
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/$(LOG_MACRO).lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/$(LOG_MACRO).gds

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds.hash $(BUILD)/6_final.def
	mkdir -p $(BUILD)/gds
	@# the seal ring's width runs along y
	set -- $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(BUILD)/6_final.def); \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$2 -rd height=$$1 -rd output=$(abspath $(BUILD)/gds/sealring.gds) > $(BUILD)/logs/6_sealring.log 2>&1
	$(KLAYOUT_PYTHON) scripts/gds.py --def $(BUILD)/6_final.def --top leveler --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS)) --seal $(BUILD)/gds/sealring.gds \
	  --out $(BUILD)/gds/6_1_merged.gds > $(BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(BUILD)/logs/6_gds.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/fill.py --gds $(BUILD)/gds/6_1_merged.gds --top leveler --out $@ \
	  > $(BUILD)/logs/6_fill.log 2>&1 || { tail -5 $(BUILD)/logs/6_fill.log; exit 1; }
	tail -1 $(BUILD)/logs/6_fill.log

# sign-off on the final layout, then the project's own checks; one run takes
# about half an hour and 30 GB at this size, and SIGNOFF_FLAGS=--record
# writes runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/6_final.gds
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(CONFIG)
	$(MAKE) check_routed checks delay_line_routed power_ratio grid_em SIGNOFF_DIR=build/signoff/$(CONFIG)

# the tree of clk by level, at slow and fast, on the final layout
# (CLOCK_TREE_SPEF="SLOW FAST" for sign-off's parasitics)
CLOCK_TREE_SPEF ?= $(abspath $(BUILD)/6_final_slow.spef) $(abspath $(BUILD)/6_final_fast.spef)
clock_tree: $(BUILD)/reports/clock_tree.rpt
$(BUILD)/reports/clock_tree.rpt: $(BUILD)/6_final.def scripts/clock_tree.tcl
	FLOW_INPUT_DB=$(abspath $(BUILD)/5_3_hold.odb) CLOCK_TREE_REPORT=$(abspath $@) \
	  CLOCK_TREE_SPEF="$(CLOCK_TREE_SPEF)" \
	  $(call run_layout,scripts/clock_tree.tcl,$(BUILD)/logs/clock_tree.log)
	cat $@

image: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.def scripts/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) \
	  openroad -no_init -exit scripts/image.tcl > $(BUILD)/logs/image.log 2>&1

# the final layout's picture for the documents, small enough to commit: the
# die drawn with and without its nets, blended, with the macros, the notch and
# the clock trunk marked on it; another configuration's picture takes the tail
# of its name (doc/layout_log2k.png)
LAYOUT_IMAGE := doc/layout$(CONFIG:leveler%=%).png
layout_image: $(LAYOUT_IMAGE)
$(LAYOUT_IMAGE): $(BUILD)/6_final.def scripts/image.tcl scripts/image.py
	mkdir -p $(BUILD)/image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(BUILD))/image/full.png \
	  IMAGE_BARE=$(abspath $(BUILD))/image/bare.png IMAGE_RESOLUTION=2.5 \
	  openroad -threads 2 -no_init -exit scripts/image.tcl > $(BUILD)/logs/layout_image.log 2>&1
	$(KLAYOUT_PYTHON) scripts/image.py --def $< $(CHECK_LEF) --full $(BUILD)/image/full.png \
	  --bare $(BUILD)/image/bare.png --out $@

KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEF := $(foreach lef,sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_io/lef/sg13g2_io.lef \
  sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef sg13g2_sram/lef/$(LOG_MACRO).lef,--lef $(KIT_LEF)/$(lef))

check_floorplan: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --fit $(BUILD)/fit/fit.json \
	  --settings flow/settings.mk $(CHECK_LEF)

# the final layout's signal wires on Metal1 to Metal5 and out of the notch; the
# sign-off run's own top-layer item also counts the bond pads' pins
check_routed: $(BUILD)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --wires --def $(BUILD)/6_final.def --fit $(BUILD)/fit/fit.json \
	  --settings flow/settings.mk $(CHECK_LEF)

# the check must reject a placed design with a state SRAM turned to face away from its logic,
# one with a spare flop clocked off the scan chains, and one with a signal wire on TopMetal1
test_check_floorplan: $(BUILD)/3_place.def
	$(PYTHON) tests/cases/turned_macro.py --def $(BUILD)/3_place.def --out $(BUILD)/tests/turned_macro.def \
	  --fit $(BUILD)/fit/fit.json --settings flow/settings.mk $(CHECK_LEF)
	$(PYTHON) tests/cases/clocked_spare.py --def $(BUILD)/3_place.def --out $(BUILD)/tests/clocked_spare.def \
	  --fit $(BUILD)/fit/fit.json --settings flow/settings.mk $(CHECK_LEF)
	$(PYTHON) tests/cases/top_wire.py --def $(BUILD)/3_place.def --out $(BUILD)/tests/top_wire.def \
	  --fit $(BUILD)/fit/fit.json --settings flow/settings.mk $(CHECK_LEF)

clean:
	rm -rf $(BUILD)

FORCE:
