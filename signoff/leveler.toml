include = ["signoff/leveler.design.toml"]

# the full flow's layout; -D flow=FOLDER judges another
[vars]
flow = "build/flow"
