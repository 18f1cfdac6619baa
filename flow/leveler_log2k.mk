# the derivative with a 2,048-entry log: its design file, log SRAM and
# constraints; the outline follows from its first synthesis
DESIGN_FILE := designs/leveler_log2k.json
LOG_MACRO := RM_IHPSG13_1P_2048x64_c2_bm_bist
SDC := constraints/func.sdc constraints/log2k.sdc
