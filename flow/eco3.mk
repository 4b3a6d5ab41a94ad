# ECO 3 (M2) on release 2.1: the copy takes release 2.1's two patches and then ECO 3's own,
# in this order, and runs through ECO 2's stages in a folder of its own
# ECO3_RTL names the RTL patch that the change is made from: eco3/rtl.patch is M2 as the next
# full rebuild takes it, and tests/eco/ holds the other formulations tried for a metal-only
# change (run record eco-3)
ECO3_RTL     ?= eco3/rtl.patch
ECO3_PATCHES := eco/spec.patch eco/tests.patch eco3/spec.patch $(ECO3_RTL) eco3/tests.patch
ECO3_DIR     ?= $(BUILD)/eco3
ECO3_MAKE    := $(MAKE) --no-print-directory ECO2_DIR=$(ECO3_DIR) ECO2_PATCHES="$(ECO3_PATCHES)"

.PHONY: eco3-src eco3-synth eco3-diff eco3-reach eco3-layout eco3-bench eco3-bench-misses eco-reach-fails

eco3-src eco3-synth eco3-diff eco3-layout eco3-bench eco3-bench-misses: eco3-%:
	+$(ECO3_MAKE) eco2-$*

eco3-reach:
	+$(ECO3_MAKE) $(ECO3_DIR)/diff/reach.txt

ifneq ($(LAYOUT_DIR),$(ECO2_PNR))

# Spares in reach of every plan cell, judged before the edit: a plan that the spare groups
# can't serve stops here with the cells left over and their nearest spares.
$(ECO2_DIR)/diff/reach.txt: $(ECO2_DIR)/diff/plan.txt flow/eco_reach.py
	python3 flow/eco_reach.py --plan $< --def $(PNR_DIR)/final.def --reach $(ECO2_REACH_UM) --out $@.new \
	  || { mv $@.new $(ECO2_DIR)/diff/reach_failed.txt; echo "reach: see $(ECO2_DIR)/diff/reach_failed.txt"; false; }
	mv $@.new $@

$(ECO2_PNR)/edit.def: $(ECO2_DIR)/diff/reach.txt

endif

# the reach check on ECO 3's plan, which leaves cells over, must fail
eco-reach-fails:
	+$(ECO3_MAKE) $(ECO3_DIR)/diff/plan.txt
	@if python3 flow/eco_reach.py --plan $(ECO3_DIR)/diff/plan.txt --def $(PNR_DIR)/final.def \
	     --reach $(ECO2_REACH_UM) --out $(ECO3_DIR)/diff/reach_fails.txt > /dev/null; then \
	  echo "eco-reach-fails: the check passed a plan with cells left over"; exit 1; fi; \
	echo "eco-reach-fails: the check fails as it should ($$(grep '^left over' $(ECO3_DIR)/diff/reach_fails.txt))"
