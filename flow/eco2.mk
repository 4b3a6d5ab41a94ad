# ECO 2 on release 2.0: the patched copy of the frozen sources, its synthesis and the change
ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PNR     := $(ECO2_DIR)/pnr
# the final layout's targets take spares in use on the ECO's layout
CHECK_TARGETS_FLAGS = $(if $(filter $(abspath $(ECO2_PNR)),$(abspath $(LAYOUT_DIR))),--eco)
# release 2.1's two patches, in this order; later ECOs keep theirs in folders of their own
ECO2_PATCHES ?= eco/spec.patch eco/tests.patch
ECO2_FROZEN  := $(shell git ls-files rtl tb model tests/cases tests/faults design.json doc/interface.rst doc/spec.rst 2>/dev/null)

.PHONY: eco2-base eco2-base-fails eco2-src eco2-synth eco2-diff eco2-table-fails eco2-equiv eco2-layout eco2-check

# base check
# The ECO is made on release 2.0's database as release run r12 left it, so a base that was
# built to another final DEF stops every stage that reads the layout.
ECO2_BASE_MD5 := b3dcc096e94d70d7c0e633ee72bd6b87

define eco2_base_check
sum=$$(md5sum < $(1) | cut -d' ' -f1); \
if [ "$$sum" != "$(ECO2_BASE_MD5)" ]; then \
  echo "eco2 base: $(1) has md5 $$sum, release run r12's final DEF has $(ECO2_BASE_MD5)"; exit 1; \
fi
endef

# checked on every make, and rewritten only when it was missing, so later stages rerun only
# on a new base
$(ECO2_DIR)/base.md5: $(PNR_DIR)/final.def FORCE
	@mkdir -p $(dir $@)
	@( $(call eco2_base_check,$<) ) || { rm -f $@; exit 1; }
	@test -f $@ || echo "$(ECO2_BASE_MD5)  $<" > $@
	@echo "eco2 base: $< is release run r12's final DEF"

eco2-base: $(ECO2_DIR)/base.md5

# the same check on a copy of the base with one character changed
eco2-base-fails: $(PNR_DIR)/final.def
	@mkdir -p $(ECO2_DIR)/base_fails
	sed '0,/ N ;$$/s// S ;/' $< > $(ECO2_DIR)/base_fails/final.def
	@test "$$(cmp -l $< $(ECO2_DIR)/base_fails/final.def | wc -l)" -eq 1 || \
	  { echo "eco2-base-fails: the copy does not differ in exactly one character"; exit 1; }
	@if ( $(call eco2_base_check,$(ECO2_DIR)/base_fails/final.def) ); then \
	  echo "eco2-base-fails: the check passed a changed DEF"; exit 1; fi; \
	echo "eco2-base-fails: the check fails as it should"

# patched sources
$(ECO2_DIR)/stamps/src: FORCE
	@$(STAMP) $@ $(ECO2_FROZEN) $(ECO2_PATCHES) flow/eco2_design.py

# The copy is made afresh, so a patch that no longer applies fails here.
$(ECO2_DIR)/design.json: $(ECO2_DIR)/stamps/src
	@test -n "$(ECO2_FROZEN)" || { echo "eco2-src: no frozen sources listed by git"; exit 1; }
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_FROZEN) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	  if find $(ECO2_SRC) -name '*.rej' | grep -q .; then echo "eco2-src: $$patch left rejects"; exit 1; fi; \
	done
	python3 flow/eco2_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@

eco2-src: $(ECO2_DIR)/design.json

# synthesis of the patched copy with release 2.0's script
$(ECO2_DIR)/synth/files.txt: $(ECO2_DIR)/design.json
	@mkdir -p $(dir $@)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@

$(ECO2_DIR)/synth/xse_top.v: $(ECO2_DIR)/synth/files.txt $(BUILD)/stamps/constraints $(BUILD)/stamps/synth-script
	$(SYNTH) tools/synth.tcl $(ECO2_DIR)/synth $< > $(ECO2_DIR)/synth/synth.log 2>&1 || (tail -30 $(ECO2_DIR)/synth/synth.log; false)

eco2-synth: $(ECO2_DIR)/synth/xse_top.v

# the change between the base's and the patched synthesis, as a plan on the base database
ECO2_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO2_LIBERTY := $(ECO2_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(ECO2_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(ECO2_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# registers rebuilt even where the netlists' simulation finds them equal
ECO2_TAKE    ?=

$(BUILD)/stamps/eco2-diff: FORCE
	@$(STAMP) $@ flow/eco2_diff.py

# The frozen flow's rules serve the ECO's layout in a second make with LAYOUT_DIR pointed at
# it, which must not see the ECO's own stages.
ifneq ($(LAYOUT_DIR),$(ECO2_PNR))

$(ECO2_DIR)/diff/plan.txt $(ECO2_DIR)/diff/cones.txt &: $(ECO2_DIR)/base.md5 $(BUILD)/synth/xse_top.v \
    $(ECO2_DIR)/synth/xse_top.v $(BUILD)/stamps/eco2-diff
	@mkdir -p $(dir $@)
	python3 flow/eco2_diff.py --old $(BUILD)/synth/xse_top.v --new $(ECO2_DIR)/synth/xse_top.v --database $(PNR_DIR)/final.v \
	  $(addprefix --liberty ,$(ECO2_LIBERTY)) --hold scan_en=0 --hold scan_mode=0 $(addprefix --take ,$(ECO2_TAKE)) \
	  --out $(dir $@) > $(dir $@)diff.log 2>&1 || (tail -20 $(dir $@)diff.log; false)
	tail -8 $(dir $@)diff.log

eco2-diff: $(ECO2_DIR)/diff/plan.txt

# the decomposition table must reject an entry with one output row changed
eco2-table-fails:
	@python3 flow/eco2_diff.py --table-fails $(addprefix --liberty ,$(ECO2_LIBERTY))

# the ECO on the base's final database: spares wired by the plan, the touched nets routed
# again around the fixed wiring of every other net, and that wiring put back into the DEF
ECO2_REACH_UM := 300
ECO2_THREADS  ?= 8
ECO2_SCRIPTS  := flow/eco2_edit.tcl flow/eco2_plan.tcl flow/eco2_route.tcl flow/eco2_splice.py \
                 flow/eco2_finish.tcl flow/read_corners.tcl flow/eco2_timing.tcl flow/eco2_check.tcl \
                 flow/eco2_repair.tcl flow/eco2_spef.py flow/fast_extraction.tcl
# plan entries added to the change finder's, for rehearsals only
ECO2_PLAN_EXTRA ?=

$(BUILD)/stamps/eco2-layout: FORCE
	@$(STAMP) $@ $(ECO2_SCRIPTS)

$(ECO2_PNR)/edit.def $(ECO2_PNR)/touched.txt $(ECO2_PNR)/scan_chains.txt &: $(ECO2_DIR)/base.md5 $(ECO2_DIR)/diff/plan.txt \
    $(ECO2_PLAN_EXTRA) $(BUILD)/stamps/eco2-layout
	@mkdir -p $(ECO2_PNR)
	cat $(ECO2_DIR)/diff/plan.txt $(ECO2_PLAN_EXTRA) > $(ECO2_PNR)/plan.txt
	OUT=$(ECO2_PNR) START=$(PNR_DIR)/final.odb PLAN=$(ECO2_PNR)/plan.txt CHAINS=$(PNR_DIR)/scan_chains.txt \
	  REACH_UM=$(ECO2_REACH_UM) \
	  $(PNR_RUN) flow/eco2_edit.tcl > $(ECO2_PNR)/edit.log 2>&1 || (tail -20 $(ECO2_PNR)/edit.log; false)
	grep '^eco2 edit' $(ECO2_PNR)/edit.log

# timing of the edit before routing, against the release's bars
# A missed bar is repaired on the touched nets and the repaired edit is checked again. The
# edit stage's output is kept beside it, and a failed repair removes edit.def so that the
# next run starts from a fresh edit.
ECO2_TIMING = OUT=$(ECO2_PNR) THREADS=$(ECO2_THREADS) REACH_UM=$(ECO2_REACH_UM) $(PNR_RUN)

$(ECO2_PNR)/check.txt: $(ECO2_PNR)/edit.def $(ECO2_PNR)/touched.txt $(BUILD)/stamps/eco2-layout
	@rm -f $@ $(ECO2_PNR)/repairs.txt
	@rm -rf $(ECO2_PNR)/unrepaired
	@if $(ECO2_TIMING) flow/eco2_check.tcl > $(ECO2_PNR)/check.log 2>&1; then \
	  grep -E '^eco2 check: (PASS|enable u_rin_gate)' $(ECO2_PNR)/check.log; \
	else \
	  grep -E '^eco2 check: FAIL|^Error' $(ECO2_PNR)/check.log; \
	  grep -q 'bars missed' $(ECO2_PNR)/check.log || { rm -f $@; exit 1; }; \
	  mkdir -p $(ECO2_PNR)/unrepaired; \
	  cp $(ECO2_PNR)/edit.odb $(ECO2_PNR)/edit.def $(ECO2_PNR)/touched.txt $(ECO2_PNR)/check.txt $(ECO2_PNR)/check.log \
	    $(ECO2_PNR)/unrepaired/; \
	  $(ECO2_TIMING) flow/eco2_repair.tcl > $(ECO2_PNR)/repair.log 2>&1 || \
	    { tail -20 $(ECO2_PNR)/repair.log; rm -f $(ECO2_PNR)/edit.def $@; exit 1; }; \
	  grep '^eco2 repair' $(ECO2_PNR)/repair.log; \
	  $(ECO2_TIMING) flow/eco2_check.tcl > $(ECO2_PNR)/check.log 2>&1 || \
	    { grep -E '^eco2 check: FAIL|^Error' $(ECO2_PNR)/check.log; rm -f $(ECO2_PNR)/edit.def $@; exit 1; }; \
	  grep -E '^eco2 check: (PASS|enable u_rin_gate)' $(ECO2_PNR)/check.log; \
	fi

eco2-check: $(ECO2_PNR)/check.txt

$(ECO2_PNR)/routed.def: $(ECO2_PNR)/edit.def $(ECO2_PNR)/check.txt $(BUILD)/stamps/eco2-layout
	OUT=$(ECO2_PNR) THREADS=$(ECO2_THREADS) $(PNR_RUN) flow/eco2_route.tcl > $(ECO2_PNR)/route.log 2>&1 || (tail -20 $(ECO2_PNR)/route.log; false)
	grep '^eco2 route' $(ECO2_PNR)/route.log

$(ECO2_PNR)/spliced.def: $(ECO2_PNR)/routed.def $(BUILD)/stamps/eco2-layout
	python3 flow/eco2_splice.py $(ECO2_PNR)/edit.def $< $(ECO2_PNR)/touched.txt $@

$(ECO2_PNR)/final.odb $(ECO2_PNR)/final.def $(ECO2_PNR)/final.v $(ECO2_PNR)/final_pg.v &: $(ECO2_PNR)/spliced.def \
    $(BUILD)/stamps/eco2-layout
	OUT=$(ECO2_PNR) THREADS=$(ECO2_THREADS) $(PNR_RUN) flow/eco2_finish.tcl > $(ECO2_PNR)/finish.log 2>&1 || (tail -20 $(ECO2_PNR)/finish.log; false)
	grep '^eco2 finish' $(ECO2_PNR)/finish.log
	cp $(PNR_DIR)/spare_groups.txt $(ECO2_PNR)/

eco2-layout: $(ECO2_PNR)/final.def

# the ECO's final netlist against the patched synthesis, as the placed netlist is checked
eco2-equiv: EQUIV_THREADS = 4
eco2-equiv: $(ECO2_DIR)/base.md5 $(ECO2_DIR)/synth/xse_top.v $(ECO2_PNR)/final.def
	python3 tools/equiv.py --work $(ECO2_DIR)/equiv --golden $(ECO2_DIR)/synth/xse_top.v \
	  --candidate $(ECO2_PNR)/final.v $(EQUIV_COMMON)
	$(call run_equiv,$(ECO2_DIR)/equiv)

endif

# GDS, views, clock report, pictures and the layout checks come from the frozen flow's rules,
# pointed at the ECO's layout; its final database is taken as the ECO's stages left it rather
# than remade from an eco.odb
ECO2_BACKEND := $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_PNR) -o $(ECO2_PNR)/eco.odb -o $(BUILD)/stamps/finish
ECO2_LAYOUT_TARGETS := gds views image units-image

$(addprefix eco2-,$(ECO2_LAYOUT_TARGETS)): eco2-%: $(ECO2_DIR)/base.md5 $(ECO2_PNR)/final.def
	+$(ECO2_BACKEND) $*

.PHONY: $(addprefix eco2-,$(ECO2_LAYOUT_TARGETS))

# rehearsal of a metal-only change: a test patch on top of the ECO's own patches, made by the
# same stages in a folder of its own and judged by the sign-off checks that a change in metal
# must pass
ECO2_DRILL     ?= tests/eco/drill_move.patch
# cores for the drill's sign-off run, for example -j 4
ECO2_DRILL_FLAGS ?=

# The load drill adds to the rehearsal a NAND2 whose input hangs on the reference input's
# root-gate enable and whose spare stands over 500 um from that enable's driver, so that the
# check stage fails and the repair stage has to mend it.
ECO2_DRILL_LOAD := tests/eco/drill_load.plan

eco2-drill: ECO2_DRILL_NAME := eco2_drill
eco2-drill: ECO2_DRILL_PLAN :=
eco2-drill-load: ECO2_DRILL_NAME := eco2_drill_load
eco2-drill-load: ECO2_DRILL_PLAN := $(ECO2_DRILL_LOAD)

eco2-drill eco2-drill-load:
	+$(MAKE) --no-print-directory ECO2_DIR=$(BUILD)/$(ECO2_DRILL_NAME) ECO2_PATCHES="$(ECO2_PATCHES) $(ECO2_DRILL)" \
	  ECO2_PLAN_EXTRA="$(ECO2_DRILL_PLAN)" eco2-layout eco2-gds
	signoff run signoff/xse_top_eco2.toml -D eco=$(ECO2_DRILL_NAME) \
	  -D touched_nets=$$(grep -c . $(BUILD)/$(ECO2_DRILL_NAME)/pnr/touched.txt) \
	  --only bench,size,placement,equiv,frozen,goals,antenna,drc,lvs,slack --out $(BUILD)/signoff/$(ECO2_DRILL_NAME) \
	  $(ECO2_DRILL_FLAGS)

# the check alone on the load drill's edit, in a folder of its own, must fail on a bar
ECO2_CHECK_FAILS := $(BUILD)/eco2_drill_load/check_fails

eco2-drill-check-fails:
	+$(MAKE) --no-print-directory ECO2_DIR=$(BUILD)/eco2_drill_load ECO2_PATCHES="$(ECO2_PATCHES) $(ECO2_DRILL)" eco2-diff
	@rm -rf $(ECO2_CHECK_FAILS)
	@mkdir -p $(ECO2_CHECK_FAILS)
	cat $(BUILD)/eco2_drill_load/diff/plan.txt $(ECO2_DRILL_LOAD) > $(ECO2_CHECK_FAILS)/plan.txt
	OUT=$(ECO2_CHECK_FAILS) START=$(PNR_DIR)/final.odb PLAN=$(ECO2_CHECK_FAILS)/plan.txt CHAINS=$(PNR_DIR)/scan_chains.txt \
	  REACH_UM=$(ECO2_REACH_UM) \
	  $(PNR_RUN) flow/eco2_edit.tcl > $(ECO2_CHECK_FAILS)/edit.log 2>&1 || (tail -20 $(ECO2_CHECK_FAILS)/edit.log; false)
	@if OUT=$(ECO2_CHECK_FAILS) THREADS=$(ECO2_THREADS) $(PNR_RUN) flow/eco2_check.tcl > $(ECO2_CHECK_FAILS)/check.log 2>&1; then \
	  echo "eco2-drill-check-fails: the check passed the load drill's edit"; exit 1; fi
	@grep -q 'bars missed' $(ECO2_CHECK_FAILS)/check.log || \
	  { tail -20 $(ECO2_CHECK_FAILS)/check.log; echo "eco2-drill-check-fails: the check stopped before judging the bars"; exit 1; }
	@grep '^eco2 check: FAIL' $(ECO2_CHECK_FAILS)/check.log
	@echo "eco2-drill-check-fails: the check fails as it should"

.PHONY: eco2-drill eco2-drill-load eco2-drill-check-fails

# The patched sources of ECO 2 get the lock and design checks here, and their bench runs with
# the project's simulator below. The sign-off command's bench, coverage and mutants on them
# take about as long as ci-bench (862 s against 796 s on the same load), which CI's 20 minutes
# leave no room for, so they run in make signoff.
ECO2_DIR ?= $(BUILD)/eco2
ECO2_SRC ?= $(ECO2_DIR)/src
ECO2_CI_CHECKS ?= lock,design
ci-bench-eco2: eco2-faults
	signoff run signoff/xse_top_eco2.toml --only $(ECO2_CI_CHECKS) --out $(BUILD)/signoff/ci_eco2

# the patched bench's runs with the project's simulator, and its listed misses, each still
# failing as its row says
ECO2_BENCH = +$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk \
  SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_MODELS="$(SIM_MODELS)" \
  RTL="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))")" \
  BENCH_DIR=$(abspath $(ECO2_DIR))/bench
eco2-bench eco2-bench-misses: $(ECO2_DIR)/design.json
	$(ECO2_BENCH) $(patsubst eco2-%,%,$@)

# ECO 2: the same steps on the ECO database, its netlist and the patched sources, in a make
# that takes the ECO's final database as it stands, and the checks of a metal-only fix
ECO2_PNR ?= $(ECO2_DIR)/pnr
ECO2_BACKEND ?= $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_PNR) -o $(ECO2_PNR)/eco.odb -o $(BUILD)/stamps/finish
ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO2_RTL = $(if $(wildcard $(ECO2_DIR)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DIR)/design.json'))['files']))"),\
  $(error $(ECO2_DIR)/design.json is missing, see make eco2-src))

# ECO2_RTL goes to the sub-make unexpanded, since the patched design is written by the
# ECO's build.
ECO2_VARIABLES = GATE_NETLIST=$(ECO2_PNR)/final.v GATESIM_DIR=$(ECO2_DIR)/gatesim \
  SIGNOFF_CONFIG=signoff/xse_top_eco2.toml SIGNOFF_OUT=$(BUILD)/signoff/xse_top_eco2 "SIGNOFF_FLAGS=$(ECO2_SIGNOFF_FLAGS)" \
  RTL_DIR=$(ECO2_SRC)/rtl TB_DIR=$(ECO2_SRC)/tb 'RTL_FILES=$$(ECO2_RTL)' \
  SPARES_DEF=$(ECO2_PNR)/final.def SPARES_CHAINS=$(ECO2_PNR)/scan_chains.txt SPARES_DIR=$(ECO2_DIR)/check_targets

ECO2_STEPS := $(SIGNOFF_STEPS) hold-account spare-leaves-root-fails check-spares-eco-fails gds-xor gds-xor-fails

eco2-signoff-build: $(ECO2_PNR)/final.def
	+$(ECO2_BACKEND) signoff-build

ECO2_CHECKS := $(filter-out signoff-build hold-account,$(ECO2_STEPS))
$(addprefix eco2-,$(ECO2_CHECKS)): eco2-%:
	+$(ECO2_BACKEND) $* $(ECO2_VARIABLES)

# The faults of the patched sources are planted in the patched copy itself, so each patch is
# rewritten with its paths under that copy.
eco2-faults: $(ECO2_DIR)/design.json
	rm -rf $(ECO2_DIR)/faults
	@mkdir -p $(ECO2_DIR)/faults
	@for patch in $(ECO2_SRC)/tests/faults/*.patch; do \
	  sed -e 's,^\(---\|+++\) \([ab]\)/,\1 \2/$(ECO2_SRC)/,' $$patch > $(ECO2_DIR)/faults/$$(basename $$patch) || exit 1; \
	done; ls $(ECO2_DIR)/faults
eco2-signoff-command: eco2-faults

# hold cells of the ECO database, with the ECO's stages (ECO2_HOLD_STAGES, each
# NAME=DATABASE) after release 2.0's
ECO2_HOLD_STAGES ?=
eco2-hold-account:
	+$(ECO2_BACKEND) hold-account HOLD_START_DIR=$(PNR_DIR) HOLD_COMMAND="make eco2-hold-account" \
	  HOLD_ECO_STAGES="$(ECO2_HOLD_STAGES)"

# power by branch and unit at the three loads, with the sign-off command's readings
eco2-power-account:
	+$(ECO2_BACKEND) power-account $(ECO2_VARIABLES) ACCOUNT_SIGNOFF=$(BUILD)/signoff/eco2_power \
	  ACCOUNT_CONFIG="full=signoff/xse_top_eco2.toml idle=signoff/xse_top_eco2.idle.toml partial=signoff/xse_top_eco2.partial.toml"

# the committed views follow the ECO database, which release 2.1 hands off
eco2-views-update:
	+$(ECO2_BACKEND) views-update

# $(1) names the database, $(2) lists its steps, $(3) is the prefix of their targets and $(4)
# gives their variables
define signoff_steps
passed=0; failed=0; failures=""; \
for step in $(2); do \
  echo "== $(1): $$step"; \
  if $(MAKE) --no-print-directory $(3)$$step $(4); then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
done; \
echo "signoff $(1): $$passed passed, $$failed failed:$${failures:- none}"; \
all_passed=$$((all_passed + passed)); all_failed=$$((all_failed + failed))
endef

# the ECO's level alone
eco2-signoff:
	@all_passed=0; all_failed=0; \
	$(call signoff_steps,xse_top_eco2,$(ECO2_STEPS),eco2-); \
	test $$all_failed -eq 0

.PHONY: ci-bench-eco2 eco2-bench eco2-bench-misses eco2-signoff eco2-signoff-build eco2-faults eco2-hold-account eco2-power-account \
  eco2-views-update $(addprefix eco2-,$(ECO2_CHECKS))
