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

# equivalence of the synthesized netlist with the one that an earlier commit
# synthesizes, both netlists whole: make equivalence_commit EQUIV_COMMIT=68fa056
EQUIV_COMMIT         ?=
EQUIV_COMMIT_DIR     ?= build/equiv_commit
EQUIV_COMMIT_THREADS ?= 4
EQUIV_CANDIDATE      ?= $(EQUIV_FLOW)/synth/leveler.v
EQUIV_CANDIDATE_EDIT ?=

.PHONY: equivalence_commit test_equivalence_commit

# The commit is exported and synthesized by its own make, in the same
# configuration, with none of this make's variables passed down.
equivalence_commit: $(EQUIV_CANDIDATE)
	@[ -n "$(EQUIV_COMMIT)" ] || { echo "EQUIV_COMMIT FAIL: no commit given (EQUIV_COMMIT=)"; exit 1; }
	@rm -rf $(EQUIV_COMMIT_DIR)
	@mkdir -p $(EQUIV_COMMIT_DIR)/tree $(EQUIV_COMMIT_DIR)/in
	@set -e; real=$$(realpath $(EQUIV_COMMIT_DIR)); \
	git archive $(EQUIV_COMMIT) | tar -x -C $$real/tree \
	  || { echo "EQUIV_COMMIT FAIL: no tree for commit $(EQUIV_COMMIT)"; exit 1; }; \
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $$real/tree synth CONFIG=$(CONFIG) SYNTH_THREADS=$(EQUIV_COMMIT_THREADS) \
	  > $$real/golden_synth.log 2>&1 \
	  || { tail -5 $$real/golden_synth.log; echo "EQUIV_COMMIT FAIL: synthesis of $(EQUIV_COMMIT)"; exit 1; }; \
	golden=$$real/tree/$(EQUIV_FLOW)/synth/leveler.v; \
	[ -s $$golden ] || { echo "EQUIV_COMMIT FAIL: $(EQUIV_COMMIT) wrote no $(EQUIV_FLOW)/synth/leveler.v"; exit 1; }; \
	cp $$golden $$real/in/golden.v; \
	sed -e '$(EQUIV_CANDIDATE_EDIT)' $(EQUIV_CANDIDATE) > $$real/in/candidate.v; \
	grep -h 'Note: \[FLOW-040\]' $$real/golden_synth.log | sed 's/^/golden: /' | cut -c1-120; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" \
	  -e 's|@THREADS@|$(EQUIV_COMMIT_THREADS)|; s|@WALL@|$(EQUIV_WALL)|' \
	  tools/equivalence_commit.yaml > $$real/job.yaml; \
	cd $$real; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Found difference for' run.log | head -4 | sed 's/.*\] //'; \
	grep -h 'Verdict:' run.log | sed 's/.*\] Verdict/Verdict/' | cut -c1-400; \
	[ $$status -eq 0 ] || { echo "EQUIV_COMMIT FAIL: eqcheck exit $$status against $(EQUIV_COMMIT), see $(EQUIV_COMMIT_DIR)/run.log"; exit 1; }; \
	echo "EQUIV_COMMIT PASS: $(EQUIV_CANDIDATE) equals the netlist of $(EQUIV_COMMIT)"

# the bad case: the netlist against itself at HEAD with the sts_fail and
# sts_alert pads swapped
EQUIV_SWAP := s/\.pad(sts_fail)/.pad(sts_swap)/; s/\.pad(sts_alert)/.pad(sts_fail)/; s/\.pad(sts_swap)/.pad(sts_alert)/

test_equivalence_commit: $(EQUIV_CANDIDATE)
	@$(call expect_failure,equivalence_commit,$(MAKE) --no-print-directory equivalence_commit EQUIV_COMMIT=HEAD \
	  EQUIV_COMMIT_DIR=$(EQUIV_COMMIT_DIR)_test EQUIV_CANDIDATE_EDIT='$(EQUIV_SWAP)',difference for PO: sts_(fail|alert))
