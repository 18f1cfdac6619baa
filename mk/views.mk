# hand-off views of the die, made from a layout folder and, when given, the
# parasitics of a sign-off run on that layout:
#   make views VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN
#   make views_check VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN
# (VIEWS_DB=build/patch/flow/6_final.odb for the patched layout)

VIEWS_FLOW    ?= $(CONFIG_FLOW)
VIEWS_DB      ?= $(VIEWS_FLOW)/5_3_hold.odb
VIEWS_SIGNOFF ?=
VIEWS_DIR     ?= build/views$(CONFIG:leveler%=%)
VIEWS_JOBS    ?= 3
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift bist
VIEWS_FILES   := leveler.gds leveler.lef leveler.v leveler_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),leveler_$(corner).lib leveler_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),leveler_$(mode).sdc)
VIEWS_INPUTS  := $(VIEWS_DB) $(VIEWS_FLOW)/6_final.def $(VIEWS_FLOW)/6_final.gds

# sign-off's corner names and its extraction of each
views_signoff_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))
views_signoff_spef = $(VIEWS_SIGNOFF)/parasitics/$(call views_signoff_corner,$(1)).spef

.PHONY: views views_check test_views_check

views: $(VIEWS_DIR)/MANIFEST

# The layout folder is read, never built from here: its files count by
# their stamp, so that a new layout or sign-off run makes the views again.
$(VIEWS_WORK)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_INPUTS) $(if $(VIEWS_SIGNOFF),$(foreach corner,$(VIEWS_CORNERS),$(call views_signoff_spef,$(corner)))); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@ls -lL --time-style=full-iso $(VIEWS_INPUTS) $(if $(VIEWS_SIGNOFF),$(foreach corner,$(VIEWS_CORNERS),$(call views_signoff_spef,$(corner)))) \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/leveler.gds: $(VIEWS_WORK)/inputs.hash
	cp $(VIEWS_FLOW)/6_final.gds $@

# abstract and netlists from the final database
$(VIEWS_DIR)/leveler.lef $(VIEWS_DIR)/leveler.v $(VIEWS_DIR)/leveler_pg.v &: $(VIEWS_WORK)/inputs.hash scripts/views_layout.tcl
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(abspath $(VIEWS_DB)) \
	  $(call run_layout,scripts/views_layout.tcl,$(VIEWS_WORK)/layout.log)

# Parasitics: sign-off's own extraction of each corner, or the same made
# here from the final DEF. That extraction reads the typical wires, and the
# slow and fast corners take them with 12% more and less capacitance, as
# sign-off's maximum and minimum RC do.
views_cap_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter fast,$(1)),0.88,1))

ifneq ($(VIEWS_SIGNOFF),)
$(VIEWS_DIR)/leveler_%.spef: $(VIEWS_WORK)/inputs.hash
	cp $(call views_signoff_spef,$*) $@
else
# after the layout session, so that the two never share the thread budget
$(VIEWS_WORK)/typical.spef: $(VIEWS_WORK)/inputs.hash scripts/views_extract.tcl | $(VIEWS_DIR)/leveler.v
	VIEWS_DEF=$(abspath $(VIEWS_FLOW)/6_final.def) VIEWS_SPEF=$(abspath $@) \
	  openroad -threads $(VIEWS_JOBS) -no_init -exit scripts/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/extract.log; exit 1; }

$(VIEWS_DIR)/leveler_%.spef: $(VIEWS_WORK)/typical.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(call views_cap_scale,$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(call views_cap_scale,$*) PF$$' $@
endif

# constraints of each mode as sign-off and the layout read them
$(VIEWS_DIR)/leveler_func.sdc: $(call corr_mode_sdc,func)
	cat $^ > $@
$(VIEWS_DIR)/leveler_shift.sdc: $(call corr_mode_sdc,shift)
	cat $^ > $@
$(VIEWS_DIR)/leveler_bist.sdc: $(call corr_mode_sdc,bist)
	cat $^ > $@

# Liberty of the functional mode. The board's drivers and loads stay out of
# the model, since with a driving cell on the clock port every arc would
# carry it. The model takes no derate either, so the derates go too, and so
# do the bounds that name inner cells or pins, which a top cannot see.
$(VIEWS_WORK)/model.sdc: $(call corr_mode_sdc,func)
	@mkdir -p $(@D)
	grep -h -v -E '^set_(driving_cell|load|timing_derate) |get_cells|get_pins' $^ > $@

$(VIEWS_DIR)/leveler_%.lib: $(VIEWS_DIR)/leveler.v $(VIEWS_DIR)/leveler_%.spef $(VIEWS_WORK)/model.sdc \
  scripts/views.tcl scripts/views_corners.tcl
	VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS_DIR)/leveler.v VIEW_SPEF=$(VIEWS_DIR)/leveler_$*.spef \
	  VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_LIB=$@ \
	  sta -threads 1 -no_init -exit scripts/views.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

$(VIEWS_DIR)/MANIFEST: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py --dir $(VIEWS_DIR) --layout $(VIEWS_FLOW) --signoff "$(VIEWS_SIGNOFF)" $(VIEWS_FILES)

$(VIEWS_DIR)/%: LAYOUT_THREADS = $(VIEWS_JOBS)

# read-back: each mode at slow and fast against sign-off's slack, each
# Liberty view against the flat netlist under the model's own constraints,
# the abstract against the DEF, and the stream's top cell
VIEWS_CHECK_CORNERS := slow fast
VIEWS_CHECK_LOGS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_WORK)/check_$(mode)_$(corner).log))
VIEWS_MODEL_LOGS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(corner).log $(VIEWS_WORK)/model_$(corner).log)

views_check:
	@test -s $(VIEWS_DIR)/MANIFEST || { echo "views: no views in $(VIEWS_DIR) (make views)"; echo "VIEWS FAIL"; exit 1; }
	@test -n "$(VIEWS_SIGNOFF)" || { echo "views: VIEWS_SIGNOFF names no sign-off run to compare with"; echo "VIEWS FAIL"; exit 1; }
	rm -f $(VIEWS_CHECK_LOGS) $(VIEWS_MODEL_LOGS) $(VIEWS_WORK)/lef.log
	-$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_CHECK_LOGS) $(VIEWS_MODEL_LOGS) $(VIEWS_WORK)/lef.log
	$(PYTHON) scripts/views_check.py --def $(VIEWS_FLOW)/6_final.def --netlist $(VIEWS_DIR)/leveler.v \
	  --lef-log $(VIEWS_WORK)/lef.log --gds $(VIEWS_DIR)/leveler.gds --manifest $(VIEWS_DIR)/MANIFEST --signoff $(VIEWS_SIGNOFF) \
	  $(foreach corner,$(VIEWS_CORNERS),--model $(VIEWS_WORK)/flat_$(corner).log:$(VIEWS_WORK)/model_$(corner).log) \
	  $(VIEWS_CHECK_LOGS)

$(VIEWS_WORK)/check_%.log:
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_NETLIST=$(VIEWS_DIR)/leveler.v \
	  CHECK_SPEF=$(VIEWS_DIR)/leveler_$(word 2,$(subst _, ,$*)).spef CHECK_SDC=$(VIEWS_DIR)/leveler_$(word 1,$(subst _, ,$*)).sdc \
	  sta -threads 1 -no_init -exit scripts/views_check.tcl > $@ 2>&1

$(VIEWS_WORK)/flat_%.log:
	CHECK_MODE=func CHECK_CORNER=$* CHECK_NETLIST=$(VIEWS_DIR)/leveler.v CHECK_SPEF=$(VIEWS_DIR)/leveler_$*.spef \
	  CHECK_SDC=$(VIEWS_WORK)/model.sdc sta -threads 1 -no_init -exit scripts/views_check.tcl > $@ 2>&1

$(VIEWS_WORK)/wrapper.v: $(VIEWS_DIR)/leveler.v scripts/views_check.py
	$(PYTHON) scripts/views_check.py --wrapper $@ --netlist $<

$(VIEWS_WORK)/model_%.log: $(VIEWS_WORK)/wrapper.v
	CHECK_CORNER=$* CHECK_LIB=$(VIEWS_DIR)/leveler_$*.lib CHECK_WRAPPER=$< CHECK_SDC=$(VIEWS_WORK)/model.sdc \
	  sta -threads 1 -no_init -exit scripts/views_model.tcl > $@ 2>&1

$(VIEWS_WORK)/lef.log:
	CHECK_LEF=$(VIEWS_DIR)/leveler.lef openroad -threads 1 -no_init -exit scripts/views_lef.tcl > $@ 2>&1

# The slow corner's parasitics swapped for the typical ones in a copy of the
# views: the check must fail on slow and pass the rest.
test_views_check:
	rm -rf $(VIEWS_DIR)_swapped
	cp -al $(VIEWS_DIR) $(VIEWS_DIR)_swapped
	rm -rf $(VIEWS_DIR)_swapped/work/*.log $(VIEWS_DIR)_swapped/leveler_slow.spef
	cp $(VIEWS_DIR)/leveler_typ.spef $(VIEWS_DIR)_swapped/leveler_slow.spef
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,views_check,$(MAKE) --no-print-directory views_check VIEWS_DIR=$(VIEWS_DIR)_swapped,^views: func slow setup)

# the pad table of the integration notes, from a layout's DEF
.PHONY: pad_table
pad_table:
	$(PYTHON) scripts/pad_table.py $(VIEWS_FLOW)/6_final.def --out doc/pads$(CONFIG:leveler%=%).rst
