# the layout tool's timing against sign-off's, on the same netlist in one timer:
#   make timer_correlation VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN

# mk/views.mk sets the layout folder too, but is read after this file, whose
# rules need it at once
VIEWS_FLOW   ?= $(CONFIG_FLOW)
CORR_DIR     ?= build/correlation$(CONFIG:leveler%=%)
CORR_NETLIST = $(VIEWS_DIR)/leveler.v
CORR_FLOW_SPEF = $(VIEWS_FLOW)/6_final.spef
CORR_SESSIONS = $(foreach mode,$(VIEWS_MODES),flow_$(mode) $(foreach corner,slow fast,signoff_$(mode)_$(corner))) \
  $(foreach corner,slow fast,settings_$(corner) library_$(corner) pads_$(corner) typical_$(corner))

.PHONY: timer_correlation

timer_correlation:
	@test -n "$(VIEWS_SIGNOFF)" || { echo "correlation: VIEWS_SIGNOFF names no sign-off run"; exit 1; }
	@test -s $(CORR_NETLIST) || { echo "correlation: no $(CORR_NETLIST) (make views)"; exit 1; }
	@mkdir -p $(CORR_DIR)
	rm -f $(CORR_DIR)/*.log
	-$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(foreach session,$(CORR_SESSIONS),$(CORR_DIR)/$(session).log)
	$(PYTHON) scripts/timer_correlation.py $(foreach session,$(CORR_SESSIONS),$(CORR_DIR)/$(session).log)

# each mode's constraints as sign-off reads them: the configuration's own
# files beside func.sdc join the functional and BIST modes
corr_mode_sdc = $(strip $(if $(filter shift,$(1)),constraints/shift.sdc,constraints/func.sdc $(if $(filter bist,$(1)),constraints/bist.sdc) \
  $(filter-out constraints/func.sdc,$(SDC))))
corr_run = CORR_NAME=$(1) CORR_NETLIST=$(CORR_NETLIST) $(2) sta -threads 1 -no_init -exit scripts/timer_correlation.tcl > $(CORR_DIR)/$(1).log 2>&1

# The flow's own reading: the platform's Liberty, both corners in one
# session, each with its timed extraction, and in the functional mode scan
# enable and BIST mode left free as flow/setup.tcl leaves them. The shift
# mode is read as the repair stage reads it, and the BIST mode, which the
# flow never times, as it stands.
$(CORR_DIR)/flow_%.log:
	$(call corr_run,flow_$*,CORR_CELLS=platform CORR_CORNERS="slow fast" CORR_SPEF_SLOW=$(VIEWS_FLOW)/6_final_slow.spef \
	  CORR_SPEF_FAST=$(VIEWS_FLOW)/6_final_fast.spef CORR_SDC="$(call corr_mode_sdc,$*)" \
	  CORR_FREE="$(if $(filter func,$*),$(FLOW_FREE_PORTS))")

# sign-off's reading: the platform's Liberty, one corner a session with
# that corner's extraction
$(CORR_DIR)/signoff_%.log:
	$(call corr_run,signoff_$*,CORR_CELLS=platform CORR_CORNERS=$(word 2,$(subst _, ,$*)) \
	  CORR_SPEF=$(call views_signoff_spef,$(word 2,$(subst _, ,$*))) CORR_SDC="$(call corr_mode_sdc,$(word 1,$(subst _, ,$*)))")

# steps between the two, in the functional mode: one corner a session on
# the flow's whole extraction with the kit's Liberty, then with the
# platform's, then without the port nets' capacitance, then on sign-off's
# typical extraction, whose capacitance the slow and fast corners scale
$(CORR_DIR)/settings_%.log:
	$(call corr_run,settings_$*,CORR_CELLS=kit CORR_CORNERS=$* CORR_SPEF=$(CORR_FLOW_SPEF) CORR_SDC="$(call corr_mode_sdc,func)")

$(CORR_DIR)/library_%.log:
	$(call corr_run,library_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$(CORR_FLOW_SPEF) CORR_SDC="$(call corr_mode_sdc,func)")

$(CORR_DIR)/flow_without_ports.spef: $(CORR_FLOW_SPEF) scripts/spef_without_ports.py
	$(PYTHON) scripts/spef_without_ports.py $< --out $@

$(CORR_DIR)/pads_%.log: $(CORR_DIR)/flow_without_ports.spef
	$(call corr_run,pads_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$< CORR_SDC="$(call corr_mode_sdc,func)")

$(CORR_DIR)/typical_%.log:
	$(call corr_run,typical_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$(call views_signoff_spef,typ) CORR_SDC="$(call corr_mode_sdc,func)")

# Hold at the fast corner endpoint by endpoint, on the same netlist: the
# flow's final extraction, and the estimates of the tree and global route
# stages of a flow folder that keeps them, each against sign-off's
# extraction, then the margins that the flow's hold repairs need:
#   make hold_correlation VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN HOLD_STAGE_FLOW=FLOW_FOLDER
#   make hold_margins HOLD_RUN="run name"
HOLD_STAGE_FLOW ?= $(VIEWS_FLOW)
HOLD_CORR_DIR   ?= $(CORR_DIR)/hold
HOLD_PATCH_NETS ?= $(wildcard $(VIEWS_FLOW)/patch_nets.txt)
HOLD_TOP        ?= 12
HOLD_WINDOW     ?= 0.2
HOLD_CLOCK_PORTS := clk dqs0 dqs1 dqs2 dqs3 ring_clk
HOLD_GAPS       ?= $(HOLD_CORR_DIR)/gaps.tsv
HOLD_RUN        ?=
HOLD_CORR_FILES := $(addprefix $(HOLD_CORR_DIR)/,flow_func.tsv flow_shift.tsv signoff_func.tsv signoff_shift.tsv \
  tree_func.tsv route_func.tsv)
hold_corr_fail = { tail -5 $(HOLD_CORR_DIR)/$(1).log; echo "HOLD_CORRELATION FAIL $(1) session"; exit 1; }

.PHONY: hold_correlation hold_margins test_hold_margins

hold_correlation:
	@test -n "$(VIEWS_SIGNOFF)" || { echo "HOLD_CORRELATION FAIL VIEWS_SIGNOFF names no sign-off run"; exit 1; }
	@test -s $(CORR_NETLIST) || { echo "HOLD_CORRELATION FAIL no $(CORR_NETLIST) (make views)"; exit 1; }
	@mkdir -p $(HOLD_CORR_DIR)
	rm -f $(HOLD_CORR_DIR)/*.tsv $(HOLD_CORR_DIR)/*.v
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(HOLD_CORR_FILES)
	$(PYTHON) scripts/hold_correlation.py --dir $(HOLD_CORR_DIR) --netlist $(CORR_NETLIST) $(addprefix --lef ,$(GDS_LEF)) \
	  $(addprefix --patch-nets ,$(HOLD_PATCH_NETS)) --clock-ports "$(HOLD_CLOCK_PORTS)" --top $(HOLD_TOP) --window $(HOLD_WINDOW) --out $(HOLD_GAPS) --report $(HOLD_CORR_DIR)/hold_correlation.rpt

# The flow's reading has both corners in one session, sign-off's only the
# fast one. Both take sign-off's constraints of the mode, scan enable held
# in the functional one: the flow's free scan enable only adds paths, which
# can lower its slack and never raise it.
$(HOLD_CORR_DIR)/flow_%.tsv:
	CORR_NAME=flow_$* CORR_NETLIST=$(CORR_NETLIST) CORR_CELLS=platform CORR_CORNERS="slow fast" \
	  CORR_SPEF_SLOW=$(VIEWS_FLOW)/6_final_slow.spef CORR_SPEF_FAST=$(VIEWS_FLOW)/6_final_fast.spef \
	  CORR_SDC="$(call corr_mode_sdc,$*)" CORR_ENDPOINTS=$@ \
	  sta -threads 1 -no_init -exit scripts/timer_correlation.tcl > $(HOLD_CORR_DIR)/flow_$*.log 2>&1 \
	  || $(call hold_corr_fail,flow_$*)

$(HOLD_CORR_DIR)/signoff_%.tsv:
	CORR_NAME=signoff_$* CORR_NETLIST=$(CORR_NETLIST) CORR_CELLS=platform CORR_CORNERS=fast \
	  CORR_SPEF=$(call views_signoff_spef,fast) CORR_SDC="$(call corr_mode_sdc,$*)" CORR_ENDPOINTS=$@ \
	  sta -threads 1 -no_init -exit scripts/timer_correlation.tcl > $(HOLD_CORR_DIR)/signoff_$*.log 2>&1 \
	  || $(call hold_corr_fail,signoff_$*)

# the stages' own estimates, on their databases as written
hold_stage_run = FLOW_INPUT_DB=$(abspath $(HOLD_STAGE_FLOW)/$(2).odb) FLOW_SDC="$(abspath $(call corr_mode_sdc,func))" FLOW_FREE_PORTS= \
  FLOW_BUILD=$(abspath $(HOLD_CORR_DIR)/work) HOLD_STAGE_ESTIMATE=$(3) HOLD_STAGE_OUT=$(abspath $@) \
  HOLD_STAGE_NETLIST=$(abspath $(HOLD_CORR_DIR)/$(1).v) \
  $(LAYOUT_TOOL) -threads 1 -exit -no_init scripts/hold_stage.tcl > $(HOLD_CORR_DIR)/$(1).log 2>&1 || $(call hold_corr_fail,$(1))

$(HOLD_CORR_DIR)/tree_func.tsv:
	$(call hold_stage_run,tree,4_cts,placement)

$(HOLD_CORR_DIR)/route_func.tsv:
	$(call hold_stage_run,route,5_route,global_routing)

hold_margins:
	$(PYTHON) scripts/hold_margins.py --gaps $(HOLD_GAPS) --run "$(HOLD_RUN)" --out flow/hold_margins$(CONFIG:leveler%=%).mk

# a gap table whose global route row was cut off
test_hold_margins:
	@$(call expect_failure,hold_margins,$(PYTHON) scripts/hold_margins.py --gaps tests/cases/hold_margins/gaps.tsv \
	  --run test --out $(CHECKS_DIR)/tests/hold_margins.mk,^HOLD_MARGIN FAIL .*gaps.tsv:4: )
