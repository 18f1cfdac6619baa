# testbench in Verilator, outside sign-off: make bench, make bench RUN=full_load,
# make bench CONFIG=leveler_log2k for the derivative

CONFIG      ?= leveler
ifeq ($(CONFIG),leveler)
BENCH_DIR   ?= build/bench
else
BENCH_DIR   ?= build/bench_$(CONFIG)
endif
BENCH_JOBS  ?= 4
KIT_REF     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RUN         ?=

# the configuration's design file, its bench runs and those of its extra
# benches, and the defines that the design and the bench receive, all read
# from signoff/$(CONFIG).toml and the files that it includes
BENCH_CONFIG := signoff/$(CONFIG).toml
BENCH_QUERY := python3 tests/bench_config.py $(BENCH_CONFIG)
BENCH_DESIGN := $(shell $(BENCH_QUERY) design)
BENCH_LIST  := $(BENCH_QUERY) runs
BENCH_RUNS  := $(shell $(BENCH_LIST) | sed 's/^+test=\([^ ]*\).*/\1/')
BENCH_BIN   := $(BENCH_DIR)/obj/Vleveler_tb
BENCH_RTL   := $(wildcard rtl/*.sv)
BENCH_BINDS := tb/sram_state_props.sv tb/sram_log_props.sv tb/vote_tap_check.sv tb/group_clock_check.sv tb/dut_checks.sv \
               tb/sram_binds.sv
BENCH_TB    := tb/sg13g2_dlygate4sd2_1.v tb/sram_macros.v $(BENCH_BINDS) $(shell $(BENCH_QUERY) files)

# kit models; the delay cell and the SRAMs are left out, since tb/ models
# them, the SRAMs with an optional stuck cell
BENCH_KIT   := $(BENCH_DIR)/kit/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(BENCH_DIR)/kit/sg13g2_io.v

BENCH_FLAGS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
               +define+FUNCTIONAL $(shell $(BENCH_QUERY) defines) --top-module leveler_tb -j $(BENCH_JOBS)

.PHONY: bench

# the pad models declare pad as inout, which Verilator will not tie to a
# top-level input, so each pad's direction is set from its kind
$(BENCH_DIR)/kit/sg13g2_io.v: $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(dir $@)
	awk '/^module sg13g2_IOPadIn /{dir="input"} /^module sg13g2_IOPadOut/{dir="output"} /^endmodule/{dir=""} \
	  dir!="" && /^[ \t]*inout pad;/{sub(/inout/, dir)} {print}' $< > $@

$(BENCH_DIR)/kit/sg13g2_stdcell.v: $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^module sg13g2_dlygate4sd2_1 /{skip=1} !skip{print} skip&&/^endmodule/{skip=0}' $< > $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT) $(BENCH_DESIGN) $(BENCH_CONFIG)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT)

# bench_runs: binary, runs, log folder, extra run arguments; each run with its
# plusargs, as sign-off runs it, and a run that sign-off does not know with
# its test alone
define bench_runs
status=0; mkdir -p $(3); \
for run in $(2); do \
  args=$$($(BENCH_LIST) | grep -E "^\+test=$$run( |$$)"); \
  [ -n "$$args" ] || args=+test=$$run; \
  start=$$(date +%s.%N); \
  $(1) $$args $(4) +period_ns=10 > $(3)/$$run.log 2>&1; \
  end=$$(date +%s.%N); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3)/$$run.log | tail -1); \
  printf '%-12s %-11s %6.1f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
  [ "$$verdict" = "BENCH PASS" ] || status=1; \
done; \
exit $$status
endef

bench: $(BENCH_BIN)
	@$(call bench_runs,$(BENCH_BIN),$(if $(RUN),$(RUN),$(BENCH_RUNS)),$(BENCH_DIR))

# the ring transfer resets at the interface's 100 ns ring clock; a case of its
# own outside sign-off's runs and make ci
.PHONY: resets_ring100
resets_ring100: $(BENCH_BIN)
	@$(call bench_runs,$(BENCH_BIN),resets_ring100,$(BENCH_DIR))

# Random start state: the same bench built with every flop, memory and bench
# variable drawn from SEED at time 0, where the sign-off bench starts them all
# at zero.
RANDOM_DIR  ?= build/bench_random
RANDOM_BIN  := $(RANDOM_DIR)/obj/Vleveler_tb
RANDOM_RUNS ?= resets
SEED        ?= 1

.PHONY: bench_random

$(RANDOM_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT) $(BENCH_DESIGN) $(BENCH_CONFIG)
	mkdir -p $(RANDOM_DIR)
	verilator $(BENCH_FLAGS) --x-initial unique --Mdir $(RANDOM_DIR)/obj $(BENCH_RTL) $(BENCH_TB) $(BENCH_KIT) \
	  > $(RANDOM_DIR).log 2>&1 || { tail -20 $(RANDOM_DIR).log; exit 1; }

bench_random: $(RANDOM_BIN)
	@echo "random start, seed $(SEED)"; \
	$(call bench_runs,$(RANDOM_BIN),$(if $(RUN),$(RUN),$(RANDOM_RUNS)),$(RANDOM_DIR)/seed$(SEED),+verilator+rand+reset+2 +verilator+seed+$(SEED))

# the delay cell model's own checks: timing of a small line, at the start
# and past 2^31 ps, and a stop on each of its three structural faults
MODEL_DIR := $(BENCH_DIR)/model
MODEL_BIN := $(MODEL_DIR)/obj/Vdelay_model_tb
MODEL_GOOD := good late
MODEL_BAD := overtake:an.edge.overtakes branch:drives.two.delay.cells undriven:changed.without.its.driver

.PHONY: delay_model test_delay_model

$(MODEL_BIN): tb/sg13g2_dlygate4sd2_1.v tests/delay_model_tb.sv
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style --top-module delay_model_tb \
	  --Mdir $(MODEL_DIR)/obj $^ > $(MODEL_DIR).log 2>&1 || { tail -5 $(MODEL_DIR).log; exit 1; }

delay_model: $(MODEL_BIN)
	@status=0; for c in $(MODEL_GOOD); do \
	  $(MODEL_BIN) +case=$$c > $(MODEL_DIR)/$$c.log 2>&1; \
	  echo "delay model: case $$c"; grep -v '^-' $(MODEL_DIR)/$$c.log; \
	  grep -qx 'MODEL PASS' $(MODEL_DIR)/$$c.log || status=1; \
	done; exit $$status

test_delay_model: $(MODEL_BIN)
	@status=0; for c in $(MODEL_BAD); do \
	  name=$${c%%:*}; \
	  if $(MODEL_BIN) +case=$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "delay model: case $$name ran to its end"; status=1; \
	  elif grep -q "Fatal.*$${c#*:}" $(MODEL_DIR)/$$name.log; then \
	    echo "delay model: case $$name stopped: $$(grep -o 'delay cell.*' $(MODEL_DIR)/$$name.log | head -1)"; \
	  else \
	    echo "delay model: case $$name stopped for another reason"; tail -3 $(MODEL_DIR)/$$name.log; status=1; \
	  fi; \
	done; exit $$status

# the derivative's bench on a copy of the RTL whose log SRAMs stay enabled in
# the second cycle of a read, which only the read latency check sees
LOG_READ_DIR   = $(CHECKS_DIR)/tests/log_read
LOG_READ_FLAGS = $(filter-out +define+LEVELER_LOG_DEPTH=%,$(BENCH_FLAGS)) \
                 $(shell python3 tests/bench_config.py signoff/leveler_log2k.toml defines)

.PHONY: test_log_read

test_log_read: $(BENCH_KIT)
	mkdir -p $(LOG_READ_DIR)
	patch -s -o - rtl/sram_log.sv tests/cases/log_read/enable_both_cycles.patch > $(LOG_READ_DIR)/sram_log.sv
	verilator $(LOG_READ_FLAGS) --Mdir $(LOG_READ_DIR)/obj $(filter-out rtl/sram_log.sv,$(BENCH_RTL)) \
	  $(LOG_READ_DIR)/sram_log.sv $(BENCH_TB) $(BENCH_KIT) > $(LOG_READ_DIR)/build.log 2>&1 \
	  || { tail -5 $(LOG_READ_DIR)/build.log; exit 1; }
	@$(call expect_failure,log_read,$(LOG_READ_DIR)/obj/Vleveler_tb +test=log2k_read +period_ns=10,\
	  log SRAM enabled .* in the cycle after a read)
