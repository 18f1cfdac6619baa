# hold cells of a routed flow folder by stage, mode, endpoint class and clock
# branch pair: make hold_cells HOLD_FLOW=... (HOLD_REPORTS for a folder that
# must stay untouched)
HOLD_FLOW    ?= $(CONFIG_FLOW)
HOLD_DB      ?= $(HOLD_FLOW)/5_3_hold.odb
HOLD_SPEF    ?= $(HOLD_FLOW)/5_3_hold_fast.spef
HOLD_REPORTS ?= $(HOLD_FLOW)/reports
HOLD_TOP     ?= 12
HOLD_WORK    := $(HOLD_REPORTS)/hold_cells

.PHONY: hold_cells test_hold_cells

# hold_trace: mode, constraints, free ports
define hold_trace
FLOW_INPUT_DB=$(abspath $(HOLD_DB)) FLOW_SDC="$(abspath $(2))" FLOW_FREE_PORTS="$(3)" FLOW_BUILD=$(abspath $(HOLD_WORK)) \
  HOLD_CELLS_LIST=$(abspath $(HOLD_WORK)/cells.tsv) HOLD_CELLS_MODE=$(1) HOLD_CELLS_SPEF=$(abspath $(HOLD_SPEF)) \
  HOLD_CELLS_OUT=$(abspath $(HOLD_WORK)/$(1).tsv) $(call run_layout,scripts/hold_cells.tcl,$(HOLD_WORK)/$(1).log)
endef

# The tree and global route stages repaired in the functional mode with scan
# enable free, the routed repair in shift, so each cell is traced in its own.
hold_cells:
	@mkdir -p $(HOLD_WORK)
	$(PYTHON) scripts/hold_cells.py stages --flow $(HOLD_FLOW) --out $(HOLD_WORK)/cells.tsv
	$(call hold_trace,func,$(SDC),$(FLOW_FREE_PORTS))
	$(call hold_trace,shift,constraints/shift.sdc,)
	$(PYTHON) scripts/hold_cells.py report --flow $(HOLD_FLOW) --cells $(HOLD_WORK)/cells.tsv \
	  --traced $(HOLD_WORK)/func.tsv --traced $(HOLD_WORK)/shift.tsv --top $(HOLD_TOP) --out $(HOLD_REPORTS)/hold_cells.rpt

# a flow folder whose global route log counts one hold cell more than its database holds
test_hold_cells:
	@$(call expect_failure,hold_cells,$(PYTHON) scripts/hold_cells.py stages --flow tests/cases/hold_cells \
	  --out $(CHECKS_DIR)/tests/hold_cells.tsv,^HOLD_CELLS FAIL global route: 2 new hold cells in 5_route.def. the log counts 1)
