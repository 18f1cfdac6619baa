# the clk tree's arrivals on the tree stage's estimates against a routed
# layout's extraction, stage by stage and over the registers:
# make clock_estimates ESTIMATE_DB=... ROUTED_DB=... ROUTED_SPEF="SLOW FAST"
ESTIMATE_DB    ?= $(BUILD)/4_cts.odb
ESTIMATE_MODEL ?= tree
ROUTED_DB      ?= $(BUILD)/5_route.odb
ROUTED_SPEF    ?= $(BUILD)/5_route_slow.spef $(BUILD)/5_route_fast.spef
ESTIMATES_DIR  ?= $(BUILD)/reports/clock_estimates

.PHONY: clock_estimates test_clock_estimates

clock_estimates:
	@mkdir -p $(ESTIMATES_DIR)
	@for file in $(ESTIMATE_DB) $(ROUTED_DB) $(ROUTED_SPEF); do test -s $$file || \
	  { echo "clock_estimates: $$file is missing"; echo "CLOCK_ESTIMATES FAIL"; exit 1; }; done
	FLOW_INPUT_DB=$(abspath $(ESTIMATE_DB)) FLOW_BUILD=$(abspath $(ESTIMATES_DIR)) CLOCK_ARRIVALS_MODEL=$(ESTIMATE_MODEL) \
	  CLOCK_ARRIVALS_OUT=$(abspath $(ESTIMATES_DIR))/estimate.tsv \
	  $(call run_layout,scripts/clock_arrivals.tcl,$(ESTIMATES_DIR)/estimate.log)
	FLOW_INPUT_DB=$(abspath $(ROUTED_DB)) FLOW_BUILD=$(abspath $(ESTIMATES_DIR)) CLOCK_ARRIVALS_SPEF="$(abspath $(ROUTED_SPEF))" \
	  CLOCK_ARRIVALS_OUT=$(abspath $(ESTIMATES_DIR))/routed.tsv \
	  $(call run_layout,scripts/clock_arrivals.tcl,$(ESTIMATES_DIR)/routed.log)
	$(PYTHON) scripts/clock_estimates.py --estimate $(ESTIMATES_DIR)/estimate.tsv --routed $(ESTIMATES_DIR)/routed.tsv \
	  > $(ESTIMATES_DIR)/clock_estimates.rpt
	$(PYTHON) scripts/clock_estimates.py --estimate $(ESTIMATES_DIR)/estimate.tsv --routed $(ESTIMATES_DIR)/routed.tsv \
	  --summary | tee -a $(ESTIMATES_DIR)/clock_estimates.rpt

# an arrival that is no number
test_clock_estimates:
	@$(call expect_failure,clock_estimates,$(PYTHON) scripts/clock_estimates.py --estimate tests/cases/clock_estimates/unparsed.tsv \
	  --routed tests/cases/clock_estimates/routed.tsv,^clock_estimates: .*unparsed.tsv:31: unparsed line)
