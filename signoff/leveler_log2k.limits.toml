# leveler_log2k: the specification's limits for the derivative with a 2,048-entry log
# (flat, with its pad ring); the outline is frozen at its first full pass
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 instances; this is a ceiling at twice that,
# because synthesis settings alone move the count by half
cells = 60000

[timing]

# core clock, forwarded by the board sequencer with the commands
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# strobes, 50 MHz DDR, asynchronous to the core and to each other
[[timing.clock]]
name = "dqs*"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# configuration ring
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# burst commands, against the clock pad
[[timing.port]]
name = "cmd_*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# status outputs, each value held two cycles, into the board's 10 pF
[[timing.port]]
name = "sts_*"
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

# ring, 40 ns in and out of a 100 ns period
[[timing.port]]
name = "ring_in"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_en"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
load_ff = 10000
against = "pin"

# board drivers on every input, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[limits]
# 2% per rail at 1.25 times full-load power; static drop scales with current,
# so the check at full-load power is held to 2% / 1.25
ir_drop_pct = 1.6

[power]
workload = "test=full_load"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# sustained back-to-back bursts: one burst every 12 core cycles
[[goal]]
figure = "bench_burst_cycles"
max = 12.0
