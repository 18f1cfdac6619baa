# project checks outside sign-off: make gating_share delay_line reset_x scan_shift power_ratio sram_lockstep grid_em,
# and test_<check> for each, which passes only when the check rejects its bad case; test_group_clock does
# the same for the group clock check of make bench

include tools/sim.mk

# The Makefile sets BUILD only after reading mk/, while the rules here need
# the layout folder at once, so it is worked out here in the same way.
# Another configuration's outputs take the tail of its name (build/checks_log2k
# for leveler_log2k).
CONFIG_FLOW    := $(or $(BUILD),$(if $(filter leveler,$(CONFIG)),build/flow,build/$(CONFIG)))
CHECKS_DIR     ?= build/checks$(CONFIG:leveler%=%)
CHECKS_FLOW    := $(CONFIG_FLOW)
CHECKS_NETLIST := $(CHECKS_FLOW)/synth/leveler.v
CHECKS_PLACED  := $(CHECKS_FLOW)/3_place.def
DELAY_DEF      ?= $(CHECKS_PLACED)
DELAY_SPEF     ?=
DELAY_RULES    := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
CHECKS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS  := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(CHECKS_KIT)/sg13g2_sram/verilog/$(LOG_MACRO).v
CHECKS_RTL     := $(sort $(wildcard rtl/*.sv))
CHECKS_DEFINES := $(addprefix +define+,$(SYNTH_DEFINES))

.PHONY: checks test_checks gating_share test_gating_share delay_line delay_line_routed test_delay_line reset_x reset_x_placed test_reset_x \
  scan_shift test_scan_shift

checks: gating_share delay_line reset_x scan_shift
test_checks: test_gating_share test_delay_line test_reset_x test_scan_shift

# expect_failure: log, command, and optionally a line that the log must hold;
# the command must end with its own FAIL verdict, not stop without one
define expect_failure
mkdir -p $(CHECKS_DIR)/tests
if $(2) > $(CHECKS_DIR)/tests/$(1).log 2>&1; then \
  echo "$(1): the check passed its bad case"; exit 1; fi
grep -E '^[A-Z_]+ FAIL' $(CHECKS_DIR)/tests/$(1).log || { tail -5 $(CHECKS_DIR)/tests/$(1).log; \
  echo "$(1): the check stopped without a verdict"; exit 1; }
$(if $(3),grep -E '$(3)' $(CHECKS_DIR)/tests/$(1).log || { echo "$(1): the failure missed the bad case"; exit 1; })
endef

# placed netlist, written from the DEF
$(CHECKS_DIR)/3_place.v: $(CHECKS_PLACED) scripts/def_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/def_netlist.tcl > $(CHECKS_DIR)/def_netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/def_netlist.log; exit 1; }

# clock gating share
gating_share: $(CHECKS_NETLIST) $(CHECKS_DIR)/3_place.v
	$(PYTHON) scripts/gating_share.py $(CHECKS_NETLIST)
	$(PYTHON) scripts/gating_share.py $(CHECKS_DIR)/3_place.v

test_gating_share:
	@$(call expect_failure,gating_share,$(PYTHON) scripts/gating_share.py tests/cases/gating_share/ungated.v)

# delay lines, one run a corner: placed with estimated wires, or routed and extracted
define delay_run
mkdir -p $(CHECKS_DIR)
@status=0; for corner in fast slow; do \
  DELAY_CORNER=$$corner $(1) openroad -no_init -exit scripts/delay_line.tcl > $(CHECKS_DIR)/$(2)_$$corner.log 2>&1 || status=1; \
  sed -n '/^delay line:/,$$p' $(CHECKS_DIR)/$(2)_$$corner.log; \
  grep -q '^DELAY PASS' $(CHECKS_DIR)/$(2)_$$corner.log || status=1; \
  grep -q '^DELAY ' $(CHECKS_DIR)/$(2)_$$corner.log || tail -3 $(CHECKS_DIR)/$(2)_$$corner.log; \
done; exit $$status
endef

delay_line: $(DELAY_DEF)
	$(call delay_run,DELAY_DEF=$(DELAY_DEF) DELAY_SPEF=$(DELAY_SPEF),delay_line)

delay_line_routed: $(CHECKS_FLOW)/5_route.def
	$(call delay_run,DELAY_DEF=$< DELAY_EXTRACT=$(DELAY_RULES) DELAY_SPEF=$(CHECKS_DIR)/5_route_$$corner.spef,delay_line_routed)

test_delay_line:
	mkdir -p $(CHECKS_DIR)/tests
	$(PYTHON) tests/cases/delay_line/short_lines.py --out $(CHECKS_DIR)/tests/short_lines.v
	@$(call expect_failure,delay_line,DELAY_CORNER=fast DELAY_NETLIST=$(CHECKS_DIR)/tests/short_lines.v \
	  openroad -no_init -exit scripts/delay_line.tcl)

# four-state reset, on the RTL and the synthesized netlist
define reset_run
$(call run_sim,reset_x_tb,$(2),$(CHECKS_DIR)/$(1).log) \
  || { grep -E '^RESET' $(CHECKS_DIR)/$(1).log | head -20 | grep . || tail -3 $(CHECKS_DIR)/$(1).log; exit 1; }
@echo "$(1): $$(grep -E '^RESET PASS' $(CHECKS_DIR)/$(1).log)"
endef

reset_x: $(CHECKS_NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(call reset_run,reset_x_rtl,$(SIM_RTL_FLAGS) $(CHECKS_DEFINES) tests/reset_x_tb.sv $(CHECKS_RTL) $(CHECKS_MODELS))
	$(call reset_run,reset_x_synth,$(SIM_NETLIST_FLAGS) $(CHECKS_DEFINES) tests/reset_x_tb.sv $(CHECKS_NETLIST) $(CHECKS_MODELS))

# the placed netlist, where the scan chains end on the scan outputs
reset_x_placed: $(CHECKS_DIR)/3_place.v
	$(call reset_run,reset_x_placed,$(SIM_NETLIST_FLAGS) $(CHECKS_DEFINES) tests/reset_x_tb.sv $(CHECKS_DIR)/3_place.v $(CHECKS_MODELS))

# the status port without its reset
test_reset_x:
	mkdir -p $(CHECKS_DIR)/tests
	patch -s -o - rtl/status_port.sv tests/cases/reset_x/status_no_reset.patch > $(CHECKS_DIR)/tests/status_port.sv
	@$(call expect_failure,reset_x,$(call run_sim,reset_x_tb,$(SIM_RTL_FLAGS) $(CHECKS_DEFINES) tests/reset_x_tb.sv \
	  $(filter-out rtl/status_port.sv,$(CHECKS_RTL)) $(CHECKS_DIR)/tests/status_port.sv $(CHECKS_MODELS),$(CHECKS_DIR)/tests/reset_x.log))

# scan shift on the placed netlist, with the chain lengths traced in it
$(CHECKS_DIR)/scan.args: $(CHECKS_DIR)/3_place.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py $< --plusargs $@.new && mv $@.new $@

scan_shift: $(CHECKS_DIR)/3_place.v $(CHECKS_DIR)/scan.args
	$(call run_sim,scan_shift_tb,$(SIM_NETLIST_FLAGS) $$(cat $(CHECKS_DIR)/scan.args) tests/scan_shift_tb.sv \
	  $(CHECKS_DIR)/3_place.v $(CHECKS_MODELS),$(CHECKS_DIR)/scan_shift.log) \
	  || { grep -E '^SCAN' $(CHECKS_DIR)/scan_shift.log || tail -3 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	grep -E '^SCAN' $(CHECKS_DIR)/scan_shift.log

# the placed netlist with one scan input left open
test_scan_shift: $(CHECKS_DIR)/3_place.v $(CHECKS_DIR)/scan.args
	mkdir -p $(CHECKS_DIR)/tests
	$(PYTHON) tests/cases/scan_shift/cut_chain.py $(CHECKS_DIR)/3_place.v --out $(CHECKS_DIR)/tests/cut_chain.v
	@$(call expect_failure,scan_shift,$(call run_sim,scan_shift_tb,$(SIM_NETLIST_FLAGS) $$(cat $(CHECKS_DIR)/scan.args) \
	  tests/scan_shift_tb.sv $(CHECKS_DIR)/tests/cut_chain.v $(CHECKS_MODELS),$(CHECKS_DIR)/tests/scan_shift.log),^SCAN chain 0: .* [1-9][0-9]* of [0-9]+ bits wrong)

# the project's SRAM models against the kit's, in lockstep on the same traffic
SRAM_DIR    := $(CHECKS_DIR)/sram_lockstep
SRAM_SEED   ?= 1
SRAM_CYCLES ?= 100000
SRAM_KIT    := $(CHECKS_KIT)/sg13g2_sram/verilog
SRAM_WRAPPERS := $(SRAM_KIT)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_KIT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

.PHONY: sram_lockstep test_sram_lockstep

# The kit's wrappers are renamed in a copy, because tb/sram_macros.v takes
# their module names.
$(SRAM_DIR)/kit.v: $(SRAM_WRAPPERS)
	mkdir -p $(@D)
	sed 's/^module RM_IHPSG13_1P_/module kit_RM_IHPSG13_1P_/' $^ > $@.new
	test $$(grep -c '^module kit_RM_IHPSG13_1P_' $@.new) -eq 2 || { echo "sram_lockstep: kit wrappers not renamed"; exit 1; }
	mv $@.new $@

# sram_run: the project's models, log
define sram_run
$(call run_sim,sram_lockstep_tb,$(SIM_LOCKSTEP_FLAGS) tests/sram_lockstep_tb.sv $(1) \
  $(SRAM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/kit.v +seed=$(SRAM_SEED) +cycles=$(SRAM_CYCLES),$(2))
endef

sram_lockstep: $(SRAM_DIR)/kit.v
	@status=0; $(call sram_run,tb/sram_macros.v,$(SRAM_DIR)/lockstep.log) || status=1; \
	grep -E '^(lockstep|SRAM|[0-9]+x64)|cycle [0-9]+ ' $(SRAM_DIR)/lockstep.log || tail -5 $(SRAM_DIR)/lockstep.log; \
	grep -qx 'SRAM PASS' $(SRAM_DIR)/lockstep.log || status=1; exit $$status

# the project's model with a write-through that returns the old word
test_sram_lockstep: $(SRAM_DIR)/kit.v
	mkdir -p $(CHECKS_DIR)/tests
	patch -s -o - tb/sram_macros.v tests/cases/sram_lockstep/write_through_old.patch > $(CHECKS_DIR)/tests/sram_macros.v
	@$(call expect_failure,sram_lockstep,$(call sram_run,$(CHECKS_DIR)/tests/sram_macros.v,$(CHECKS_DIR)/tests/sram_lockstep.log),^SRAM FAIL 64x64 1024x64$$)

# the bench built from a copy of the RTL whose group 1 clock never closes
GROUP_CLOCK_DIR := $(CHECKS_DIR)/tests/group_clock

.PHONY: test_group_clock

test_group_clock: $(BENCH_KIT)
	mkdir -p $(GROUP_CLOCK_DIR)
	patch -s -o - rtl/leveler_core.sv tests/cases/group_clock/enable_stuck.patch > $(GROUP_CLOCK_DIR)/leveler_core.sv
	verilator $(BENCH_FLAGS) --Mdir $(GROUP_CLOCK_DIR)/obj $(filter-out rtl/leveler_core.sv,$(BENCH_RTL)) \
	  $(GROUP_CLOCK_DIR)/leveler_core.sv $(BENCH_TB) $(BENCH_KIT) > $(GROUP_CLOCK_DIR)/build.log 2>&1 \
	  || { tail -5 $(GROUP_CLOCK_DIR)/build.log; exit 1; }
	@$(call expect_failure,group_clock,$(GROUP_CLOCK_DIR)/obj/Vleveler_tb +test=one_group +period_ns=10,\
	  group 1 clock edge [0-9]+ while the group is idle)

# standard-cell power of the full_load, idle and one_group runs on the final
# netlist, each over a window of steady traffic or idle time
POWER_FLOW  ?= $(CONFIG_FLOW)
POWER_DIR   ?= $(CHECKS_DIR)/power
POWER_JOBS  ?= 3
POWER_RUNS  := full_load idle one_group
POWER_INPUTS = $(POWER_FLOW)/6_final.v $(POWER_FLOW)/6_final.spef
POWER_TB    := tb/sg13g2_dlygate4sd2_1.v $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
POWER_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"+define+{k}={v}" for k, v in \
  (json.load(open("$(DESIGN_FILE)"))["bench"].get("defines") or {}).items()))')
POWER_MODELS := $(BENCH_DIR)/kit/sg13g2_stdcell.v $(filter-out %/sg13g2_stdcell.v,$(CHECKS_MODELS))
power_fail   = { echo "power: $(1)"; echo "POWER_RATIO FAIL"; exit 1; }

.PHONY: power_ratio test_power_ratio
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).window $(POWER_DIR)/$(run).saif)

# the netlist and parasitics by content, so that another flow folder is measured again
$(POWER_DIR)/flow.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_INPUTS); do test -f $$file || $(call power_fail,$$file is missing); done
	@cat $(POWER_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the bond pads carry no logic and have no simulation model
$(POWER_DIR)/leveler.v: $(POWER_DIR)/flow.hash
	grep -v '^ *bondpad_70x70 ' $(POWER_FLOW)/6_final.v > $@

$(POWER_DIR)/%.window: tests/cases/%/header.hex tests/cases/%/cmd.hex tests/cases/%/ring.hex scripts/power_ratio.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_ratio.py window $* > $@.new || { cat $@.new; $(call power_fail,no window for $*); }
	mv $@.new $@

# The run stops at the window's end, before the testbench's own verdict, so
# its mismatch lines up to there are checked here.
$(POWER_DIR)/%.saif: $(POWER_DIR)/leveler.v $(POWER_DIR)/%.window $(POWER_TB) $(POWER_MODELS) scripts/power_ratio.py
	set -- $$(cat $(POWER_DIR)/$*.window); \
	$(call run_activity,leveler_tb,leveler,leveler_tb.dut,+define+FUNCTIONAL $(POWER_DEFINES) $(POWER_TB) $< $(POWER_MODELS) \
	  +test=$* +period_ns=10,$$1,$$2,$(POWER_DIR)/$*.sim.saif,$(POWER_DIR)/$*.sim.log) \
	  || { tail -5 $(POWER_DIR)/$*.sim.log; $(call power_fail,the $* run did not reach its window's end); }
	! grep -m5 'mismatch' $(POWER_DIR)/$*.sim.log || $(call power_fail,the $* run went wrong before its window's end)
	$(PYTHON) scripts/power_ratio.py activity --netlist $< --saif $(POWER_DIR)/$*.sim.saif --out $@.new \
	  || $(call power_fail,no usable activity for $*)
	mv $@.new $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif scripts/power.tcl $(SDC)
	POWER_NETLIST=$(POWER_DIR)/leveler.v POWER_SPEF=$(POWER_FLOW)/6_final.spef POWER_SDC="$(SDC)" POWER_ACTIVITY=$< \
	  sta -no_init -exit scripts/power.tcl > $@.new 2>&1 || { tail -5 $@.new; $(call power_fail,timing session for $* failed); }
	mv $@.new $@

power_ratio:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)
	@for run in $(POWER_RUNS); do echo "$$run: window $$(cut -d' ' -f3,4 $(POWER_DIR)/$$run.window | sed 's/ / to /') cycles"; done
	@$(PYTHON) scripts/power_ratio.py verdict $(foreach run,$(POWER_RUNS),--report $(run)=$(POWER_DIR)/$(run).power)

# The activity of the full_load and idle windows swapped, so idle stands far
# above its limit. It needs the final layout, so make ci leaves it out.
test_power_ratio: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)
	mkdir -p $(CHECKS_DIR)/tests/power
	for pair in full_load:idle idle:full_load; do \
	  POWER_NETLIST=$(POWER_DIR)/leveler.v POWER_SPEF=$(POWER_FLOW)/6_final.spef POWER_SDC="$(SDC)" \
	  POWER_ACTIVITY=$(POWER_DIR)/$${pair#*:}.saif sta -no_init -exit scripts/power.tcl \
	    > $(CHECKS_DIR)/tests/power/$${pair%:*}.power 2>&1 || exit 1; \
	done
	@$(call expect_failure,power_ratio,$(PYTHON) scripts/power_ratio.py verdict \
	  --report full_load=$(CHECKS_DIR)/tests/power/full_load.power --report idle=$(CHECKS_DIR)/tests/power/idle.power \
	  --report one_group=$(POWER_DIR)/one_group.power,^power: idle: standard-cell power [0-9.]+% of full load)
