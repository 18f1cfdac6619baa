# simulator of the project's own checks, included by mk/checks.mk
SIM_TOOL ?= poppy
SIM_SEED ?= 1

# four states from X; RTL with the kit's functional cell models, netlists without specify blocks
SIM_RTL_FLAGS := +define+FUNCTIONAL
SIM_NETLIST_FLAGS := +define+FUNCTIONAL -nospecify

# the SRAM lockstep, in four states on the kit's functional view, in one thread
SIM_LOCKSTEP_FLAGS := +define+FUNCTIONAL --threads 1

# run_sim: top module, flags and sources, log; ends non-zero on $$error or a failed assertion
define run_sim
$(SIM_TOOL) sim --top $(1) --seed $(SIM_SEED) $(2) > $(3) 2>&1
endef

# run_activity: top, design module, activity scope, flags and sources, window
# start and end in ps, activity file, log; passes only when the run reaches
# the window's end, where the time-out stops it
# The design runs in two states from a random start, as the chip powers up.
# In four states the FIFO flops that no burst writes stay unknown, and the
# scan output stitched to one of them with them, which the testbench rejects.
SIM_ACTIVITY_THREADS ?= 1
SIM_ACTIVITY_LIMIT ?= 8h
define run_activity
timeout $(SIM_ACTIVITY_LIMIT) $(SIM_TOOL) sim --top $(1) --seed $(SIM_SEED) --threads $(SIM_ACTIVITY_THREADS) \
  --two-state=random:$(SIM_SEED) --two-state-module $(2) \
  --activity $(7) --activity-scope $(3) --activity-from $(5) -timeout $(6) \
  --status $(7).status --status-ended $(4) > $(8) 2>&1; \
grep -qx "timeout $(6)" $(7).status
endef
