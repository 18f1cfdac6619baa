# landing check: make ci, from an empty build/ci; each step logs to build/ci/logs

include tools/equivalence.mk

CI_DIR     := build/ci
CI_FLOW    := $(CI_DIR)/flow
CI_PLACED  := $(CI_FLOW)/3_place.def
CI_CORES   ?= 8
CI_SIGNOFF := signoff run signoff/leveler.toml -j $(CI_CORES)
CI_SIGNOFF_LOG2K := signoff run signoff/leveler_log2k.toml -j $(CI_CORES)
CI_MAKE    := $(MAKE) --no-print-directory
CI_SEEDS   := 1 2 3
comma      := ,

# a sign-off run passes on exit 0 with its verdict as last line, never on FAIL
CI_VERDICT  = tail -1 $(CI_DIR)/logs/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)'

# steps after the flow stop at once without its placed design, rather than run it again
CI_PLACED_FIRST := { test -f $(CI_PLACED) || { echo "$(CI_PLACED) is missing"; false; }; } &&

# Later calls take the placed design as the flow left it. In a fresh folder
# each stage stamp is hashed before its input exists, so a second call would
# place again and check another layout than the one proved.
CI_PLACED_MAKE := $(CI_MAKE) BUILD=$(CI_FLOW) -o $(CI_PLACED)

.PHONY: ci

# ci_step: name, command; a failed step is counted and the run goes on
define ci_step
start=$$(date +%s); \
if { $(2); } > $(CI_DIR)/logs/$(1).log 2>&1; then passed=$$((passed + 1)); verdict=pass; \
else failed=$$((failed + 1)); verdict=FAIL; tail -15 $(CI_DIR)/logs/$(1).log; fi; \
printf 'ci: %-22s %-4s %5d s\n' $(1) $$verdict $$(($$(date +%s) - start));
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)/logs; passed=0; failed=0; \
	$(call ci_step,signoff_function,$(CI_SIGNOFF) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/signoff \
	  && $(call CI_VERDICT,signoff_function)) \
	$(call ci_step,signoff_function_log2k,$(CI_SIGNOFF_LOG2K) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(CI_DIR)/signoff_log2k && $(call CI_VERDICT,signoff_function_log2k)) \
	$(call ci_step,bench_random,seeds=0; for seed in $(CI_SEEDS); do \
	  $(CI_MAKE) bench_random SEED=$$seed RANDOM_DIR=$(CI_DIR)/bench_random BENCH_JOBS=$(CI_CORES) && seeds=$$((seeds + 1)); \
	done; [ $$seeds -eq $(words $(CI_SEEDS)) ]) \
	$(call ci_step,model_test,$(CI_MAKE) model-test) \
	$(call ci_step,delay_model,$(CI_MAKE) delay_model test_delay_model BENCH_DIR=$(CI_DIR)/bench) \
	$(call ci_step,test_log_read,$(CI_MAKE) test_log_read BENCH_DIR=$(CI_DIR)/bench CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_group_clock,$(CI_MAKE) test_group_clock BENCH_DIR=$(CI_DIR)/bench CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_hold_cells,$(CI_MAKE) test_hold_cells CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_clock_estimates,$(CI_MAKE) test_clock_estimates CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_hold_margins,$(CI_MAKE) test_hold_margins CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_port_timing,$(CI_MAKE) test_port_timing CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_spares_report,$(CI_MAKE) test_spares_report CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_clock_power,$(CI_MAKE) test_clock_power CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,sram_lockstep,$(CI_MAKE) sram_lockstep CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,test_sram_lockstep,$(CI_MAKE) test_sram_lockstep CHECKS_DIR=$(CI_DIR)/checks) \
	$(call ci_step,cases,$(CI_MAKE) cases CHECK=1) \
	$(call ci_step,flow,$(CI_MAKE) place BUILD=$(CI_FLOW)) \
	$(call ci_step,equivalence,$(CI_PLACED_FIRST) $(CI_MAKE) equivalence EQUIV_FLOW=$(CI_FLOW) EQUIV_DIR=$(CI_DIR)/equiv) \
	$(call ci_step,signoff_early,$(CI_PLACED_FIRST) $(CI_SIGNOFF) --early $(CI_PLACED) --out $(CI_DIR)/early \
	  && $(call CI_VERDICT,signoff_early)) \
	$(call ci_step,check_floorplan,$(CI_PLACED_FIRST) $(CI_PLACED_MAKE) check_floorplan) \
	$(call ci_step,test_check_floorplan,$(CI_PLACED_FIRST) $(CI_PLACED_MAKE) test_check_floorplan) \
	$(call ci_step,test_checks,$(CI_PLACED_FIRST) $(CI_MAKE) test_checks CHECKS_FLOW=$(CI_FLOW) CHECKS_DIR=$(CI_DIR)/checks) \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
