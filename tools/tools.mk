# synthesis, layout and their thread counts
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# run_synthesis: output folder, RTL files, constraints
define run_synthesis
mkdir -p $(1)
SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=leveler SYNTH_DEFINES="$(SYNTH_DEFINES)" \
  SYNTH_RTL="$(abspath $(2))" SYNTH_SDC="$(abspath $(3))" \
  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# run_layout: script, log
define run_layout
$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit -no_init $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# tool-specific procedures that the layout scripts call where they exist
FLOW_TOOL_HOOK_FILES := tools/clock_estimates.tcl
export FLOW_TOOL_HOOKS := $(abspath $(FLOW_TOOL_HOOK_FILES))
