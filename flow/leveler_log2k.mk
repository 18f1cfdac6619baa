# the derivative with a 2,048-entry log: its design file, log SRAM and
# constraints, and its own outline
DESIGN_FILE := designs/leveler_log2k.json
LOG_MACRO := RM_IHPSG13_1P_2048x64_c2_bm_bist
SDC := constraints/func.sdc constraints/log2k.sdc

# floorplan: the frozen outline, a core of 2,333.28 x 2,143.26 um (die
# 3,054 x 2,870 um), from the derivative's first synthesis at the base's
# utilization; the 627 um log SRAMs stand beside the notch
CORE_SIZE := 2333.28 2143.26
LOG_STACK := notch
LOG_TOP_GAP := 40

# hold margins from the derivative's own timer correlation, once make
# hold_margins has written them; the base's apply until then
-include flow/hold_margins_log2k.mk
