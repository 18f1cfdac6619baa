include = ["signoff/leveler.design.toml"]

# release 1.2's layout with the metal-only patch of release 1.3
[vars]
flow = "build/patch/flow"

# The patch ties four sequencer inputs to spare tie cells and routes them in
# Metal1 to Metal5. Cells, their places, fill, pins, outline and the top
# metals stay exactly as in release 1.2, rebuilt from its commit.
[frozen]
start = "build/patch/base/build/flow/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a functional fix after tapeout, made in the lower metals on the spare cells"
