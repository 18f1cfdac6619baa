include = ["signoff/leveler_log2k.limits.toml", "signoff/leveler.shared.toml"]
design = "designs/leveler_log2k.json"

# the derivative's own layout; -D flow=FOLDER judges another
[vars]
flow = "build/leveler_log2k"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
model = "tb/sram_macros.v"

# the runs beyond the reference model, as for the base
[[extra_bench]]
top = "leveler_tb"
files = ["tb/board_group.sv", "tb/ring_host.sv", "tb/status_hold_check.sv", "tb/leveler_tb.sv"]
plusargs = ["+test=overlap", "+test=early_pulse", "+test=seed_race"]
timescale = "1ns/1ps"
defines = { LEVELER_LOG_DEPTH = "2048", LEVELER_LOG_2048 = "1" }

# the log read's multicycle is the one constraint that differs from the base
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/log2k.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/func.sdc", "constraints/bist.sdc", "constraints/log2k.sdc"]

# frozen outline: the die whose L-shaped core holds the cells and SRAMs at
# 52% utilization, 3,054 x 2,870 um with its pad ring and seal ring
[[goal]]
figure = "die_area_um2"
max = 8765000.0
