# equivalence of a placed netlist with the RTL: make equivalence EQUIV_FLOW=build/flow;
# EQUIV_DEF=$(EQUIV_FLOW)/6_final.def checks the routed one, with the clock tree's gate copies

EQUIV_FLOW    ?= $(CONFIG_FLOW)
EQUIV_DEF     ?= $(EQUIV_FLOW)/3_place.def
EQUIV_DIR     ?= build/equiv$(CONFIG:leveler%=%)
EQUIV_THREADS ?= 8
EQUIV_WALL    ?= 1200
EQUIV_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS    := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/$(LOG_MACRO)_slow_1p08V_125C.lib
EQUIV_RTL     := rtl/leveler.sv $(filter-out rtl/leveler.sv,$(sort $(wildcard rtl/*.sv)))

# The checker treats pads as boxes, so the scan enable is held by a plain
# connection in place of its pad, and the scan-out pads go with their port.
# The synthesis stages get the same cut, or the search cannot use them.
EQUIV_CUT     := --port scan_out --drop u_pad_scan_out_0 --drop u_pad_scan_out_1 --through u_pad_scan_en

.PHONY: equivalence

# the checker refuses symbolic links in its paths and inputs in its own folder
equivalence: $(EQUIV_DEF) $(EQUIV_FLOW)/synth/leveler.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/full
	@set -e; real=$$(realpath $(EQUIV_DIR)); \
	NETLIST_DEF=$(abspath $<) NETLIST_OUT=$$real/full/net.v openroad -no_init -exit scripts/def_netlist.tcl \
	  > $$real/def_netlist.log 2>&1 || { tail -5 $$real/def_netlist.log; exit 1; }; \
	gatesyn ref --top leveler -G TAPS=$(TAPS) $(addprefix -D ,$(SYNTH_DEFINES)) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $$real/ref.findings -o $$real/full/ref.v $(EQUIV_RTL) \
	  > $$real/ref.log 2>&1 || { tail -20 $$real/ref.log; exit 1; }; \
	mv $$real/full/ref.v.boxes $$real/in/; \
	$(PYTHON) tools/equivalence_cut.py $$real/full/ref.v $$real/in/ref.v $(EQUIV_CUT); \
	$(PYTHON) tools/equivalence_cut.py $$real/full/net.v $$real/in/net.v $(EQUIV_CUT); \
	for stage in $(EQUIV_FLOW)/synth/stages/*.v; do \
	  $(PYTHON) tools/equivalence_cut.py $$stage $$real/in/stages/$$(basename $$stage) $(EQUIV_CUT); \
	done; \
	cp $(EQUIV_FLOW)/synth/stages/ladder.txt $(EQUIV_FLOW)/synth/stages/hints.lec $$real/in/stages/; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" -e 's|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|' \
	  tools/equivalence.yaml > $$real/job.yaml; \
	cd $$real; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict:' run.log | sed 's/.*\] Verdict/Verdict/' | cut -c1-400; \
	[ $$status -eq 0 ] || { echo "equivalence: eqcheck exit $$status, see $(EQUIV_DIR)/run.log"; exit 1; }
