# stricter antenna check on a final GDS, with its markers mapped to nets:
#   make antenna_strict ANTENNA_GDS=GDS [ANTENNA_DEF=DEF] [ANTENNA_DIR=FOLDER]
# It takes over half an hour on the whole die, so CI leaves it out, and
# test_antenna_strict below with it.

ANTENNA_GDS     ?= $(BUILD)/6_final.gds
ANTENNA_DEF     ?= $(patsubst %.gds,%.def,$(ANTENNA_GDS))
ANTENNA_TOP     ?= leveler
ANTENNA_DIR     ?= build/antenna/$(basename $(notdir $(ANTENNA_GDS)))$(CONFIG:leveler%=%)
ANTENNA_THREADS ?= 3
ANTENNA_LIMIT   ?= 220
ANTENNA_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK    := build/antenna/antenna_strict.drc
ANTENNA_LEF     ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  sg13g2_io/lef/sg13g2_io.lef sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  sg13g2_sram/lef/$(LOG_MACRO).lef) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# The kit's deck takes a net as protected when any diffusion joins it, even
# one that only a higher metal reaches, and it then applies the ratio of
# 20,000 for nets with a diode. The copy drops that flag, judges every net
# by the ratio without a diode (200), and counts a layer's area as zero only
# where that layer or one below it already joins the net to diffusion. It
# reads the kit's rule values from the kit's own folder.
ANTENNA_SED := -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|"

.PHONY: antenna_strict test_antenna_strict

antenna_strict: $(ANTENNA_DIR)/antenna.lyrdb scripts/antenna_report.py
	@test -s $(ANTENNA_DEF) || { echo "antenna: no DEF $(ANTENNA_DEF)"; echo "ANTENNA FAIL"; exit 1; }
	$(PYTHON) scripts/antenna_report.py --report $< --def $(ANTENNA_DEF) --log $(ANTENNA_DIR)/antenna.log \
	  --limit $(ANTENNA_LIMIT) $(addprefix --lef ,$(ANTENNA_LEF)) > $(ANTENNA_DIR)/summary.txt; \
	  status=$$?; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# Every rewrite must have matched, or the copy would judge as the kit's deck
# does. The copy is replaced only when its text changes.
$(ANTENNA_DECK): FORCE
	@mkdir -p $(@D)
	@sed $(ANTENNA_SED) $(ANTENNA_KIT)/antenna.drc > $@.new
	@test $$(diff $(ANTENNA_KIT)/antenna.drc $@.new | grep -c '^>') -eq 4 \
	  || { echo "antenna: the kit's deck no longer takes the rewrite"; rm $@.new; echo "ANTENNA FAIL"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the GDS counts by its path and stamp, so that another GDS is judged again
$(ANTENNA_DIR)/input.id: FORCE
	@mkdir -p $(@D)
	@test -s $(ANTENNA_GDS) || { echo "antenna: no GDS $(ANTENNA_GDS)"; echo "ANTENNA FAIL"; exit 1; }
	@ls -lL --time-style=full-iso $(abspath $(ANTENNA_GDS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_DIR)/input.id $(ANTENNA_DECK)
	rm -f $@ $@.new
	start=$$(date +%s); \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $@).new -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/antenna.log; echo "ANTENNA FAIL"; exit 1; }; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(ANTENNA_DIR)/antenna.log
	mv $@.new $@

# The committed case (tests/cases/antenna/long_wire.py writes it) must fail on
# its two gates without a diode on Metal2 and pass the one with a diode
# there. The summary must also fail a report that is not one.
ANTENNA_CASE := tests/cases/antenna/long_wire

test_antenna_strict:
	@$(call expect_failure,antenna_strict,$(MAKE) --no-print-directory antenna_strict ANTENNA_GDS=$(ANTENNA_CASE).gds \
	  ANTENNA_DEF=$(ANTENNA_CASE).def ANTENNA_LEF=$(ANTENNA_CASE).lef ANTENNA_TOP=long_wire,^ANTENNA FAIL: 12 markers on 2 gates)
	@grep -Eq 'u_no_diode +antenna_gate +A +no_diode$$' $(CHECKS_DIR)/tests/antenna_strict.log \
	  && grep -Eq 'u_high_diode +antenna_gate +A +high_diode$$' $(CHECKS_DIR)/tests/antenna_strict.log \
	  && ! grep -q 'low_diode$$' $(CHECKS_DIR)/tests/antenna_strict.log \
	  || { echo "antenna_strict: the markers missed their gates"; exit 1; }
	@$(call expect_failure,antenna_report,$(PYTHON) scripts/antenna_report.py --report $(ANTENNA_CASE).def \
	  --def $(ANTENNA_CASE).def --lef $(ANTENNA_CASE).lef,^antenna: cannot read the report)
	@echo "test_antenna_strict: both bad inputs fail"
