# power reports of the three workloads at the typical and slow corners, and
# the static IR drop map; both read sign-off's folder when SIGNOFF_DIR names one

SIGNOFF_DIR      ?=
POWER_REPORT_DIR ?= $(CHECKS_DIR)/power_reports
POWER_CORNERS    := typ slow
POWER_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY    := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(POWER_KIT)/sg13g2_sram/lib/$(LOG_MACRO)_typ_1p20V_25C.lib
report_fail       = { echo "power_report: $(1)"; echo "POWER_REPORT FAIL"; exit 1; }

# sign-off's parasitics of the corner, else the flow's one extraction
power_spef = $(if $(SIGNOFF_DIR),$(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/*$(1)*.spef)),$(POWER_FLOW)/6_final.spef)

.PHONY: power_reports test_power_reports ir_map test_ir_map

# the parasitics of each corner by name and content, so that another sign-off
# folder is measured again
$(POWER_REPORT_DIR)/%.parasitics: FORCE
	@mkdir -p $(@D)
	@test -s "$(call power_spef,$*)" || $(call report_fail,no parasitics for the $* corner in \
	  $(if $(SIGNOFF_DIR),$(SIGNOFF_DIR)/parasitics,$(POWER_FLOW)))
	@{ echo $(call power_spef,$*); sha256sum < $(call power_spef,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one timer session for each workload and corner, on power_ratio's activity
define power_corner
$(POWER_REPORT_DIR)/%.$(1).power: $(POWER_DIR)/%.saif $(POWER_REPORT_DIR)/$(1).parasitics scripts/power.tcl
	@test -s $$< || $$(call report_fail,$$< is empty)
	POWER_CORNER=$(1) POWER_NETLIST=$(POWER_DIR)/leveler.v POWER_SPEF=$$(call power_spef,$(1)) POWER_SDC="$$(SDC)" \
	  POWER_ACTIVITY=$$< POWER_INSTANCES=$$(@:.power=.instances) sta -no_init -exit scripts/power.tcl > $$@.new 2>&1 \
	  || { tail -5 $$@.new; $$(call report_fail,timing session for $$* at $(1) failed); }
	mv $$@.new $$@
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,$(corner))))

power_reports:
	@test -s $(POWER_FLOW)/6_final.v || $(call report_fail,$(POWER_FLOW)/6_final.v is missing or empty)
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) \
	  $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(POWER_REPORT_DIR)/$(run).$(corner).power))
	@$(PYTHON) scripts/power_report.py --netlist $(POWER_DIR)/leveler.v $(addprefix --liberty ,$(POWER_LIBERTY)) \
	  --dir $(POWER_REPORT_DIR) --windows $(POWER_DIR) \
	  $(foreach corner,$(POWER_CORNERS),--source $(corner)=$(call power_spef,$(corner)))

# an instance list cut short, whose classes no longer add up to the report's
test_power_reports:
	@for report in $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(run).$(corner))); do \
	  test -s $(POWER_REPORT_DIR)/$$report.power || { echo "test_power_reports: run make power_reports first"; exit 1; }; done
	rm -rf $(CHECKS_DIR)/tests/power_reports; mkdir -p $(CHECKS_DIR)/tests/power_reports
	cp $(POWER_REPORT_DIR)/*.power $(POWER_REPORT_DIR)/*.instances $(CHECKS_DIR)/tests/power_reports/
	head -1000 $(POWER_REPORT_DIR)/one_group.slow.instances > $(CHECKS_DIR)/tests/power_reports/one_group.slow.instances
	@$(call expect_failure,power_reports,$(PYTHON) scripts/power_report.py --netlist $(POWER_DIR)/leveler.v \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --dir $(CHECKS_DIR)/tests/power_reports --windows $(POWER_DIR),^power_report: .* instances add to)

# static drop of VDD and VSS over the die, from sign-off's per-segment
# voltages scaled to 1.25 times its full-load power
IR_MAP_PNG ?= doc/ir_map$(CONFIG:leveler%=%).png
ir_map_fail = { echo "ir_map: $(1)"; echo "IR_MAP FAIL"; exit 1; }

ir_map:
	@test -n "$(SIGNOFF_DIR)" || $(call ir_map_fail,name sign-off's folder with SIGNOFF_DIR)
	@test -d $(SIGNOFF_DIR)/ir || $(call ir_map_fail,$(SIGNOFF_DIR)/ir is missing)
	$(PYTHON) scripts/ir_map.py --ir $(SIGNOFF_DIR)/ir --def $(POWER_FLOW)/6_final.def --out $(IR_MAP_PNG)

# sign-off's VDD voltages beside an empty VSS file
test_ir_map:
	@test -s $(SIGNOFF_DIR)/ir/VDD.voltage.csv || $(call ir_map_fail,name a sign-off folder with SIGNOFF_DIR)
	rm -rf $(CHECKS_DIR)/tests/ir; mkdir -p $(CHECKS_DIR)/tests/ir
	cp $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(CHECKS_DIR)/tests/ir/
	: > $(CHECKS_DIR)/tests/ir/VSS.voltage.csv
	@$(call expect_failure,ir_map,$(PYTHON) scripts/ir_map.py --ir $(CHECKS_DIR)/tests/ir \
	  --out $(CHECKS_DIR)/tests/ir/ir_map.png,^ir_map: .*VSS.voltage.csv is empty)

# current density of every VDD and VSS wire and via, from sign-off's
# per-segment currents at 1.25 times its full-load power, against the
# technology LEF's DC limits; supply pads are reported beside them
GRID_EM_REPORT ?= $(CHECKS_DIR)/grid_em.rpt
GRID_EM_TECH   := $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_EM_LEF    := $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(POWER_KIT)/sg13g2_io/lef/sg13g2_io.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                  $(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                  $(POWER_KIT)/sg13g2_sram/lef/$(LOG_MACRO).lef
grid_em_run     = $(PYTHON) scripts/grid_em.py --ir $(1) --def $(2) --tech-lef $(GRID_EM_TECH) --lef $(GRID_EM_LEF)
grid_em_fail    = { echo "grid_em: $(1)"; echo "GRID_EM FAIL"; exit 1; }

.PHONY: grid_em test_grid_em

grid_em:
	@test -n "$(SIGNOFF_DIR)" || $(call grid_em_fail,name sign-off's folder with SIGNOFF_DIR)
	@test -d $(SIGNOFF_DIR)/ir || $(call grid_em_fail,$(SIGNOFF_DIR)/ir is missing)
	@mkdir -p $(dir $(GRID_EM_REPORT))
	@$(call grid_em_run,$(SIGNOFF_DIR)/ir,$(POWER_FLOW)/6_final.def) > $(GRID_EM_REPORT); status=$$?; \
	  cat $(GRID_EM_REPORT); exit $$status

# the first VDD strap on TopMetal2 narrowed to 10 nm in a copy of the layout
GRID_EM_NARROWED := ^grid_em: over the limit: VDD TopMetal2 \([0-9.]+, ([0-9.]+)\)-\([0-9.]+, \1\) 0\.010 um wide

test_grid_em:
	@test -s $(SIGNOFF_DIR)/ir/VDD.current.csv || $(call grid_em_fail,name a sign-off folder with SIGNOFF_DIR)
	rm -rf $(CHECKS_DIR)/tests/grid_em; mkdir -p $(CHECKS_DIR)/tests/grid_em
	awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } special && /^ *- / { net = $$2 } \
	  special && net == "VDD" && !narrowed && sub(/ TopMetal2 [0-9]+ \+ SHAPE STRIPE/, " TopMetal2 10 + SHAPE STRIPE") \
	  { narrowed = 1 } { print }' $(POWER_FLOW)/6_final.def > $(CHECKS_DIR)/tests/grid_em/6_final.def
	@$(call expect_failure,grid_em,$(call grid_em_run,$(SIGNOFF_DIR)/ir,$(CHECKS_DIR)/tests/grid_em/6_final.def),$(GRID_EM_NARROWED))
