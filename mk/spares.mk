# spare clusters of the final layout: make spares_report (SPARES_DEF=... for another)

SPARES_DEF ?= build/flow/6_final.def
SPARES_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: spares_report
spares_report: $(SPARES_DEF)
	mkdir -p build/reports
	$(PYTHON) scripts/spares_report.py --def $(SPARES_DEF) $(addprefix --lef ,$(SPARES_LEF)) \
	  --units "$(SPARE_UNITS) u_core.u_sequencer. u_core.u_fail_log." > build/reports/spares.rpt.new
	mv build/reports/spares.rpt.new build/reports/spares.rpt
	cat build/reports/spares.rpt
