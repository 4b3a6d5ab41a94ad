# continuous integration
include tools/equiv.mk

SIGNOFF_CONFIG := signoff/xse_top.toml
CI_MODES := $(shell python3 -c "import tomllib; print(' '.join(m['name'] for m in tomllib.load(open('signoff/xse_top.base.toml', 'rb'))['mode']))")

tool-check:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR_RUN)) $(firstword $(EQUIV)) $(firstword $(SIM)); do \
	  command -v $$command > /dev/null || { echo "tool-check: $$command is not installed"; exit 1; }; \
	done

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# constraints, placement and supply of the placed database, in every mode
check-flow: $(PNR_DIR)/place.odb
	@status=0; for mode in $(CI_MODES); do \
	  OUT=$(PNR_DIR) MODE=$$mode $(PNR_RUN) flow/check_flow.tcl > $(PNR_DIR)/check_flow_$$mode.log 2>&1 || status=1; \
	  grep '^check_flow' $(PNR_DIR)/check_flow_$$mode.log || { tail -5 $(PNR_DIR)/check_flow_$$mode.log; status=1; }; \
	done; exit $$status

ci-early: $(PNR_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff/early

check-targets: $(PNR_DIR)/place.odb
	python3 flow/check_targets.py --def $(PNR_DIR)/place.def --chains $(PNR_DIR)/scan_chains.txt

# the same targets on the final layout, where the utilization is judged
LAYOUT_DIR ?= $(PNR_DIR)
CHECK_TARGETS_FLAGS ?=
check-targets-final: $(LAYOUT_DIR)/final.def
	python3 flow/check_targets.py --stage final $(CHECK_TARGETS_FLAGS) --def $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/scan_chains.txt

# the checker must reject a copy of the placement with a turned macro and a pin on the wrong edge
BAD_FLOORPLAN := tests/cases/bad_floorplan
check-targets-fails: $(PNR_DIR)/place.odb
	@mkdir -p $(BUILD)/check_targets
	python3 $(BAD_FLOORPLAN)/make_bad.py $(PNR_DIR)/place.def $(BUILD)/check_targets/bad.def
	@python3 flow/check_targets.py --def $(BUILD)/check_targets/bad.def --chains $(PNR_DIR)/scan_chains.txt \
	  > $(BUILD)/check_targets/bad.log; status=$$?; cat $(BUILD)/check_targets/bad.log; \
	  test $$status -eq 1 || { echo "check-targets-fails: the checker exited $$status on the bad floorplan"; exit 1; }; \
	  while read -r check; do \
	    grep -q "^FAIL $$check:" $(BUILD)/check_targets/bad.log || { echo "check-targets-fails: '$$check' did not fail"; exit 1; }; \
	  done < $(BAD_FLOORPLAN)/expected.txt; \
	  echo "check-targets-fails: every expected check failed"

# the checker must reject a copy of the placement with a spare flip-flop on a scan chain
BAD_SPARES := tests/cases/spare_on_chain
check-spares-fails: $(PNR_DIR)/place.odb
	@mkdir -p $(BUILD)/check_targets
	python3 $(BAD_SPARES)/make_bad.py $(PNR_DIR)/place.def $(PNR_DIR)/scan_chains.txt \
	  $(BUILD)/check_targets/spare.def $(BUILD)/check_targets/spare_chains.txt
	@python3 flow/check_targets.py --def $(BUILD)/check_targets/spare.def --chains $(BUILD)/check_targets/spare_chains.txt \
	  > $(BUILD)/check_targets/spare.log; status=$$?; cat $(BUILD)/check_targets/spare.log; \
	  test $$status -eq 1 || { echo "check-spares-fails: the checker exited $$status with a spare on a chain"; exit 1; }; \
	  while read -r check; do \
	    grep -q "^FAIL $$check:" $(BUILD)/check_targets/spare.log || { echo "check-spares-fails: '$$check' did not fail"; exit 1; }; \
	  done < $(BAD_SPARES)/expected.txt; \
	  echo "check-spares-fails: every expected check failed"

# The checker must count a spare flip-flop stitched in by hand and the NAND2 that feeds it as
# in use and pass them with --eco, and must fail when the chain file leaves the flip-flop out.
SPARES_DEF    ?= $(PNR_DIR)/place.def
SPARES_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SPARES_DIR    ?= $(BUILD)/check_targets
check-spares-eco-fails: $(SPARES_DEF:.def=.odb)
	@mkdir -p $(SPARES_DIR)
	python3 tests/spares/make_eco.py $(SPARES_DEF) $(SPARES_CHAINS) $(SPARES_DIR)/eco.def $(SPARES_DIR)/eco_chains.txt
	@python3 flow/check_targets.py --eco --def $(SPARES_DIR)/eco.def --chains $(SPARES_DIR)/eco_chains.txt \
	  > $(SPARES_DIR)/eco.log; grep -e "in use (" -e "^spares in total" -e "^[A-Z]* scan wiring" -e "^[A-Z]* spare isolation" $(SPARES_DIR)/eco.log; \
	  grep -q "^PASS scan wiring:" $(SPARES_DIR)/eco.log && grep -q "^PASS spare isolation:" $(SPARES_DIR)/eco.log || \
	    { echo "check-spares-eco-fails: the checker rejected the spares stitched in"; exit 1; }; \
	  grep -q "^  group [0-9]*: 14 free, 2 in use (spare_[0-9]*_dff0, spare_[0-9]*_nand0)" $(SPARES_DIR)/eco.log || \
	    { echo "check-spares-eco-fails: the two spares were not counted in use"; exit 1; }
	python3 tests/spares/make_eco.py --unlisted $(SPARES_DEF) $(SPARES_CHAINS) $(SPARES_DIR)/unlisted.def $(SPARES_DIR)/unlisted_chains.txt
	@python3 flow/check_targets.py --eco --def $(SPARES_DIR)/unlisted.def --chains $(SPARES_DIR)/unlisted_chains.txt \
	  > $(SPARES_DIR)/unlisted.log; status=$$?; grep -e "^[A-Z]* scan wiring" -e "^[A-Z]* spare isolation" $(SPARES_DIR)/unlisted.log; \
	  test $$status -eq 1 || { echo "check-spares-eco-fails: the checker exited $$status with a flip-flop off the chain file"; exit 1; }; \
	  for check in "scan wiring" "spare isolation"; do \
	    grep -q "^FAIL $$check:" $(SPARES_DIR)/unlisted.log || { echo "check-spares-eco-fails: '$$check' did not fail"; exit 1; }; \
	  done; \
	  echo "check-spares-eco-fails: spares in use counted, and the unlisted flip-flop failed"

# Every step runs even after a failure, so that one landing shows all that is broken.
CI_STEPS := ci-bench place check-flow equiv ci-early check-targets check-targets-fails check-spares-fails check-spares-eco-fails \
  bist-fault bist-fault-fails bench-misses bench-due bench-due-fails unit
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "== $$step: $$result in $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s, failed:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci tool-check ci-bench check-flow ci-early check-targets check-targets-final check-targets-fails check-spares-fails check-spares-eco-fails

