# worst slack by port in each mode at slow and fast, as sign-off reads the
# final netlist, for the integration notes:
#   make port_timing VIEWS_FLOW=LAYOUT VIEWS_SIGNOFF=SIGNOFF_RUN

PORT_DIR      ?= build/port_timing$(CONFIG:leveler%=%)
PORT_NETLIST  ?= $(VIEWS_DIR)/leveler.v
PORT_RUN      ?= $(notdir $(VIEWS_SIGNOFF))
PORT_MODES    ?= func bist shift
PORT_SESSIONS  = $(foreach mode,$(PORT_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
port_fail      = { echo "PORT_TIMING FAIL $(1)"; exit 1; }

.PHONY: port_timing test_port_timing

# A session that stops leaves its log without an end line, which the table
# step then rejects.
port_timing:
	@test -n "$(VIEWS_SIGNOFF)" || $(call port_fail,VIEWS_SIGNOFF names no sign-off run)
	@for file in $(PORT_NETLIST) $(foreach corner,slow fast,$(call views_signoff_spef,$(corner))); do \
	  test -s $$file || $(call port_fail,$$file is missing); done
	@mkdir -p $(PORT_DIR)
	rm -f $(PORT_DIR)/*.log $(PORT_DIR)/port_timing.rst
	-$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(foreach session,$(PORT_SESSIONS),$(PORT_DIR)/$(session).log)
	$(PYTHON) scripts/port_timing.py --run "$(PORT_RUN)" --dir $(PORT_DIR) --modes "$(PORT_MODES)" --out $(PORT_DIR)/port_timing.rst

$(PORT_DIR)/%.log:
	PORT_MODE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) PORT_NETLIST=$(PORT_NETLIST) \
	  PORT_SPEF=$(call views_signoff_spef,$(word 2,$(subst _, ,$*))) PORT_SDC="$(call corr_mode_sdc,$(word 1,$(subst _, ,$*)))" \
	  sta -threads 1 -no_init -exit scripts/port_timing.tcl > $@ 2>&1

# the functional mode's fast session cut off after its first ports
test_port_timing:
	@$(call expect_failure,port_timing,$(PYTHON) scripts/port_timing.py --run test --dir tests/cases/port_timing \
	  --modes func --out $(CHECKS_DIR)/tests/port_timing.rst,^PORT_TIMING FAIL .*func_fast.log has no end line)
