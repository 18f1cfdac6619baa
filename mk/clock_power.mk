# clock network power of a sign-off run at full load, by clock and by part,
# from the run's own power figures:
#   make clock_power CLOCK_POWER_RUN=SIGNOFF_FOLDER CLOCK_POWER_NAME=NAME

CLOCK_POWER_RUN  ?=
CLOCK_POWER_NAME ?= $(notdir $(CLOCK_POWER_RUN))
CLOCK_POWER_DIR  ?= build/clock_power$(CONFIG:leveler%=%)
CLOCK_POWER_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCK_POWER_INPUTS := power/instances.tsv power/ports.sdc power/mode.sdc layout/final.odb \
  parasitics/typ_1p20V_25C.spef activity/activity.tcl report.json
clock_power_fail = { echo "CLOCK_POWER FAIL $(1)"; exit 1; }

# The SRAMs take the run's timing models. Its power session's copies time the
# read data from the clock as a combinational arc, which would carry the clock
# into the read logic and count that logic as clock network.
clock_power_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CLOCK_POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(sort $(shell find $(1)/liberty -name 'RM_IHPSG13_*_typ_1p20V_25C.lib' 2>/dev/null))

.PHONY: clock_power test_clock_power

clock_power:
	@test -n "$(CLOCK_POWER_RUN)" || $(call clock_power_fail,CLOCK_POWER_RUN names no sign-off run)
	@test -n "$(CLOCK_POWER_NAME)" || $(call clock_power_fail,CLOCK_POWER_NAME is empty)
	@for file in $(CLOCK_POWER_INPUTS); do \
	  test -s $(CLOCK_POWER_RUN)/$$file || $(call clock_power_fail,$(CLOCK_POWER_RUN)/$$file is missing or empty); done
	@mkdir -p $(CLOCK_POWER_DIR)
	@rm -f $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).tsv $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).rst
	CLOCK_POWER_LIBERTY="$(call clock_power_liberty,$(CLOCK_POWER_RUN))" \
	  CLOCK_POWER_ODB=$(CLOCK_POWER_RUN)/layout/final.odb CLOCK_POWER_SPEF=$(CLOCK_POWER_RUN)/parasitics/typ_1p20V_25C.spef \
	  CLOCK_POWER_PORTS=$(CLOCK_POWER_RUN)/power/ports.sdc CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_RUN)/activity/activity.tcl \
	  CLOCK_POWER_MODE=$(CLOCK_POWER_RUN)/power/mode.sdc CLOCK_POWER_TSV=$(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).tsv \
	  openroad -threads 1 -no_init -exit scripts/clock_power.tcl > $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log 2>&1 \
	  || { grep -E '^(CLOCK_POWER FAIL|Error)' $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log || tail -5 $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log; \
	  $(call clock_power_fail,the timer session on $(CLOCK_POWER_RUN) stopped); }
	@test -s $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).tsv || \
	  $(call clock_power_fail,the timer session wrote no $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).tsv)
	@grep '^clock_power:' $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).log
	$(PYTHON) scripts/clock_power.py --tsv $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).tsv \
	  --instances $(CLOCK_POWER_RUN)/power/instances.tsv --report $(CLOCK_POWER_RUN)/report.json \
	  --name $(CLOCK_POWER_NAME) --out $(CLOCK_POWER_DIR)/$(CLOCK_POWER_NAME).rst

# A small run folder built from tests/cases/clock_power must pass with its
# clock cells, pins and the mux's second clock found; the same folder without
# its instance list, and with sign-off's figure 1% above the cells' sum, must fail.
CLOCK_POWER_CASE := tests/cases/clock_power
CLOCK_POWER_TEST := $(CHECKS_DIR)/tests/clock_power
clock_power_case = $(MAKE) --no-print-directory clock_power CLOCK_POWER_RUN=$(CLOCK_POWER_TEST)/$(1) \
  CLOCK_POWER_NAME=$(1) CLOCK_POWER_DIR=$(CLOCK_POWER_TEST)/out

test_clock_power:
	rm -rf $(CLOCK_POWER_TEST)
	mkdir -p $(addprefix $(CLOCK_POWER_TEST)/good/,layout parasitics activity power liberty) $(CLOCK_POWER_TEST)/out
	CASE_ODB=$(CLOCK_POWER_TEST)/good/layout/final.odb openroad -threads 1 -no_init -exit $(CLOCK_POWER_CASE)/database.tcl \
	  > $(CLOCK_POWER_TEST)/database.log 2>&1 || { tail -5 $(CLOCK_POWER_TEST)/database.log; exit 1; }
	cp $(CLOCK_POWER_CASE)/typ_1p20V_25C.spef $(CLOCK_POWER_TEST)/good/parasitics/
	cp $(CLOCK_POWER_CASE)/activity.tcl $(CLOCK_POWER_TEST)/good/activity/
	cp $(CLOCK_POWER_CASE)/ports.sdc $(CLOCK_POWER_CASE)/mode.sdc $(CLOCK_POWER_CASE)/instances.tsv $(CLOCK_POWER_TEST)/good/power/
	cp $(CLOCK_POWER_CASE)/report.json $(CLOCK_POWER_TEST)/good/
	ln -s $(CLOCK_POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib $(CLOCK_POWER_TEST)/good/liberty/
	$(call clock_power_case,good) > $(CLOCK_POWER_TEST)/good.log 2>&1 || { cat $(CLOCK_POWER_TEST)/good.log; exit 1; }
	@grep -Eq '^switching, register clock pins +3 ' $(CLOCK_POWER_TEST)/out/good.rst \
	  && grep -Eq '^switching, SRAM clock pins +2 ' $(CLOCK_POWER_TEST)/out/good.rst \
	  && grep -Eq '^clock gate copies, internal +1 ' $(CLOCK_POWER_TEST)/out/good.rst \
	  && grep -Eq '^total +6 cells ' $(CLOCK_POWER_TEST)/out/good.rst \
	  && grep -Eq '^- switching of nets that another clock also reaches .*\(aux_clk ' $(CLOCK_POWER_TEST)/out/good.rst \
	  || { cat $(CLOCK_POWER_TEST)/out/good.rst; echo "test_clock_power: the good case was read wrong"; exit 1; }
	cp -r $(CLOCK_POWER_TEST)/good $(CLOCK_POWER_TEST)/missing
	rm $(CLOCK_POWER_TEST)/missing/power/instances.tsv
	cp -r $(CLOCK_POWER_TEST)/good $(CLOCK_POWER_TEST)/above
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[1], "w"))' $(CLOCK_POWER_TEST)/above/report.json
	@$(call expect_failure,clock_power_missing,$(call clock_power_case,missing),^CLOCK_POWER FAIL .*missing/power/instances.tsv is missing)
	@$(call expect_failure,clock_power_above,$(call clock_power_case,above),^CLOCK_POWER FAIL .* is not sign-off.s clock network power)
