# the layout tool's timing against sign-off's, on the same netlist in one timer:
#   make timer_correlation VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN

# mk/views.mk sets the layout folder too, but is read after this file, whose
# rules need it at once
VIEWS_FLOW   ?= build/flow
CORR_DIR     ?= build/correlation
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

corr_mode_sdc = $(if $(filter bist,$(1)),constraints/func.sdc constraints/bist.sdc,constraints/$(1).sdc)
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
	$(call corr_run,settings_$*,CORR_CELLS=kit CORR_CORNERS=$* CORR_SPEF=$(CORR_FLOW_SPEF) CORR_SDC=constraints/func.sdc)

$(CORR_DIR)/library_%.log:
	$(call corr_run,library_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$(CORR_FLOW_SPEF) CORR_SDC=constraints/func.sdc)

$(CORR_DIR)/flow_without_ports.spef: $(CORR_FLOW_SPEF) scripts/spef_without_ports.py
	$(PYTHON) scripts/spef_without_ports.py $< --out $@

$(CORR_DIR)/pads_%.log: $(CORR_DIR)/flow_without_ports.spef
	$(call corr_run,pads_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$< CORR_SDC=constraints/func.sdc)

$(CORR_DIR)/typical_%.log:
	$(call corr_run,typical_$*,CORR_CELLS=platform CORR_CORNERS=$* CORR_SPEF=$(call views_signoff_spef,typ) CORR_SDC=constraints/func.sdc)
