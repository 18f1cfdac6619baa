include = ["signoff/leveler.limits.toml", "signoff/leveler.shared.toml"]
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
model = "tb/sram_macros.v"

# The bench's twelfth run is bist_fault, so the runs beyond the reference
# model stand in a bench of their own, which is the same testbench with its
# own runs: two devices' bursts overlapping on one strobe, a strobe pulse just
# before a preamble, and seed writes that meet a burst.
[[extra_bench]]
top = "leveler_tb"
files = ["tb/board_group.sv", "tb/ring_host.sv", "tb/status_hold_check.sv", "tb/leveler_tb.sv"]
plusargs = ["+test=overlap", "+test=early_pulse", "+test=seed_race"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/func.sdc", "constraints/bist.sdc"]
