# spare clusters of the final layout and the cells a patch used:
#   make spares_report (SPARES_DEF=... for another)

SPARES_DEF ?= $(CONFIG_FLOW)/6_final.def
SPARES_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(LOG_MACRO).lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
SPARES_REPORT := build/reports/spares$(CONFIG:leveler%=%).rpt

.PHONY: spares_report
spares_report: $(SPARES_DEF)
	mkdir -p build/reports
	$(PYTHON) scripts/spares_report.py --def $(SPARES_DEF) $(addprefix --lef ,$(SPARES_LEF)) \
	  --units "$(SPARE_UNITS) u_core.u_sequencer. u_core.u_fail_log." > $(SPARES_REPORT).new
	mv $(SPARES_REPORT).new $(SPARES_REPORT)
	cat $(SPARES_REPORT)

# a patched case with one gate and one tie taken, then the same case with its
# spare cells renamed and cut short in the nets
SPARES_CASE := tests/cases/spares/patched.def
spares_case = $(PYTHON) scripts/spares_report.py --def $(1) $(addprefix --lef ,$(SPARES_LEF)) --units u_unit.

.PHONY: test_spares_report
test_spares_report:
	mkdir -p $(CHECKS_DIR)/tests
	$(call spares_case,$(SPARES_CASE)) > $(CHECKS_DIR)/tests/spares_patched.rpt
	grep -q '^used spares: 2 (1 gates and flops, 1 tie cells)$$' $(CHECKS_DIR)/tests/spares_patched.rpt \
	  && grep -q '^  spare_00: spare_00_inv_1_0, spare_00_tielo_0$$' $(CHECKS_DIR)/tests/spares_patched.rpt \
	  || { cat $(CHECKS_DIR)/tests/spares_patched.rpt; echo "test_spares_report: the used cells of the case were missed"; exit 1; }
	sed 's/spare_/kept_/g' $(SPARES_CASE) > $(CHECKS_DIR)/tests/spares_none.def
	sed '/u_unit.next_state/,$$d' $(SPARES_CASE) > $(CHECKS_DIR)/tests/spares_cut.def
	@$(call expect_failure,spares_none,$(call spares_case,$(CHECKS_DIR)/tests/spares_none.def),^SPARES FAIL .*no spare cell)
	@$(call expect_failure,spares_cut,$(call spares_case,$(CHECKS_DIR)/tests/spares_cut.def),^SPARES FAIL .*NETS section has no end)
