# ECO 1 on release 1.3: the patched copy of the frozen sources and its synthesis
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
ECO1_FROZEN  := $(shell git ls-files rtl tb model tests/cases design.json 2>/dev/null)

.PHONY: eco1-src eco1-synth

$(BUILD)/stamps/eco1-src: FORCE
	@$(STAMP) $@ $(ECO1_FROZEN) $(ECO_PATCHES) flow/eco1_design.py

# The copy is made afresh, so a patch that no longer applies fails here.
$(ECO1_DIR)/design.json: $(BUILD)/stamps/eco1-src
	@test -n "$(ECO1_FROZEN)" || (echo "eco1-src: no frozen sources listed by git"; false)
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_FROZEN) $(ECO1_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	  if find $(ECO1_SRC) -name '*.rej' | grep -q .; then echo "eco1-src: $$patch left rejects"; exit 1; fi; \
	done
	python3 flow/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-src: $(ECO1_DIR)/design.json

$(ECO1_DIR)/synth/files.txt: $(ECO1_DIR)/design.json
	@mkdir -p $(dir $@)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@

$(ECO1_DIR)/synth/xse_top.v: $(ECO1_DIR)/synth/files.txt $(BUILD)/stamps/constraints $(BUILD)/stamps/synth-script
	$(SYNTH) tools/synth.tcl $(ECO1_DIR)/synth $< > $(ECO1_DIR)/synth/synth.log 2>&1 || (tail -30 $(ECO1_DIR)/synth/synth.log; false)

eco1-synth: $(ECO1_DIR)/synth/xse_top.v

# the ECO on release 1.3's final database, one database a stage
ECO1_PNR     := $(ECO1_DIR)/pnr
ECO1_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_LIBERTY := $(ECO1_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(ECO1_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(ECO1_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# registers rebuilt even where the netlists' simulation finds them equal
ECO1_TAKE    ?=
ECO1_SCRIPTS := flow/eco1_diff.py flow/eco1_edit.tcl flow/eco1_place.tcl flow/eco1_route.tcl flow/eco1_repair.tcl \
                flow/eco1_round.tcl flow/eco1_finish.tcl flow/eco1_count.py flow/read_corners.tcl flow/modes.tcl

.PHONY: eco1-diff eco1-edit eco1-layout

$(BUILD)/stamps/eco1-layout: FORCE
	@$(STAMP) $@ $(ECO1_SCRIPTS)

# The backend's own rules serve the ECO's layout in a second make with LAYOUT_DIR pointed at
# it, which must not see the stage rules below.
ifneq ($(LAYOUT_DIR),$(ECO1_PNR))

$(ECO1_DIR)/diff/plan.txt: $(BUILD)/synth/xse_top.v $(ECO1_DIR)/synth/xse_top.v $(PNR_DIR)/final.odb $(BUILD)/stamps/eco1-layout
	@mkdir -p $(dir $@)
	python3 flow/eco1_diff.py --old $(BUILD)/synth/xse_top.v --new $(ECO1_DIR)/synth/xse_top.v --database $(PNR_DIR)/final.v \
	  $(addprefix --liberty ,$(ECO1_LIBERTY)) --hold scan_en=0 --hold scan_mode=0 $(addprefix --take ,$(ECO1_TAKE)) \
	  --out $(dir $@) > $(dir $@)diff.log || (tail -20 $(dir $@)diff.log; false)
	tail -4 $(dir $@)diff.log

$(ECO1_PNR)/edit.odb $(ECO1_PNR)/scan_chains.txt &: $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt $(ECO1_DIR)/diff/plan.txt $(BUILD)/stamps/eco1-layout
	@mkdir -p $(ECO1_PNR)
	OUT=$(ECO1_PNR) START=$(PNR_DIR)/final.odb PLAN=$(ECO1_DIR)/diff/plan.txt CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(PNR_RUN) flow/eco1_edit.tcl > $(ECO1_PNR)/edit.log 2>&1 || (tail -20 $(ECO1_PNR)/edit.log; false)
	grep '^eco1 edit: cones' $(ECO1_PNR)/edit.log

eco1-diff: $(ECO1_DIR)/diff/plan.txt
eco1-edit: $(ECO1_PNR)/edit.odb

$(ECO1_PNR)/placed.odb: $(ECO1_PNR)/edit.odb $(BUILD)/stamps/eco1-layout
	OUT=$(ECO1_PNR) $(PNR_RUN) flow/eco1_place.tcl > $(ECO1_PNR)/place.log 2>&1 || (tail -20 $(ECO1_PNR)/place.log; false)
	grep '^eco1 place' $(ECO1_PNR)/place.log

$(ECO1_PNR)/routed.odb: $(ECO1_PNR)/placed.odb $(BUILD)/stamps/eco1-layout
	OUT=$(ECO1_PNR) $(PNR_RUN) flow/eco1_route.tcl > $(ECO1_PNR)/route.log 2>&1 || (tail -20 $(ECO1_PNR)/route.log; false)
	grep '^eco1 route' $(ECO1_PNR)/route.log

$(ECO1_PNR)/repair.odb: $(ECO1_PNR)/routed.odb $(BUILD)/stamps/eco1-layout
	OUT=$(ECO1_PNR) $(PNR_RUN) flow/eco1_repair.tcl > $(ECO1_PNR)/repair.log 2>&1 || (tail -20 $(ECO1_PNR)/repair.log; false)
	grep '^eco1 ' $(ECO1_PNR)/repair.log

$(ECO1_PNR)/final.odb $(ECO1_PNR)/final.def $(ECO1_PNR)/final.v $(ECO1_PNR)/final_pg.v &: $(ECO1_PNR)/repair.odb $(BUILD)/stamps/eco1-layout
	OUT=$(ECO1_PNR) $(PNR_RUN) flow/eco1_finish.tcl > $(ECO1_PNR)/finish.log 2>&1 || (tail -20 $(ECO1_PNR)/finish.log; false)
	grep '^eco1 ' $(ECO1_PNR)/finish.log
	python3 flow/eco1_count.py $(PNR_DIR)/final.def $(ECO1_PNR)/final.def $(ECO1_PNR)/eco1_changes.txt \
	  $(ECO1_PNR)/eco1_cells.txt $(ECO1_PNR)/eco1_exceptions.txt | tee -a $(ECO1_PNR)/finish.log

endif

# GDS, views, clock report and pictures come from the frozen flow's rules, pointed at the ECO's
# layout; its final database is taken as it stands rather than remade by them
ECO1_BACKEND := $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO1_PNR) -o $(ECO1_PNR)/eco.odb -o $(BUILD)/stamps/finish

eco1-layout: $(ECO1_PNR)/final.def
	$(ECO1_BACKEND) gds

eco1-views eco1-clock-report eco1-image eco1-units-image: $(ECO1_PNR)/final.def
	$(ECO1_BACKEND) $(patsubst eco1-%,%,$@)

.PHONY: eco1-views eco1-clock-report eco1-image eco1-units-image

# the ECO's final netlist against the patched synthesis, as the placed netlist is checked
eco1-equiv: EQUIV_THREADS = 6
eco1-equiv: $(ECO1_DIR)/synth/xse_top.v $(ECO1_PNR)/final.def
	python3 tools/equiv.py --work $(ECO1_DIR)/equiv --golden $(ECO1_DIR)/synth/xse_top.v \
	  --candidate $(ECO1_PNR)/final.v $(EQUIV_COMMON)
	$(call run_equiv,$(ECO1_DIR)/equiv)

.PHONY: eco1-equiv

# the production start probe beside the patched bench, every run, logs in build/eco1/outcomes.
# The probe pairs each bitstream packet end with the oldest start, so a start already made
# when a one-word EOC packet ends would be reported as a mismatch. No run has one.
ECO1_OUTCOME_DIR := $(CURDIR)/$(ECO1_DIR)/outcomes
ECO1_PROBE       := $(CURDIR)/tests/outcomes/xse_outcome_probe.sv

eco1-bench-outcomes: $(ECO1_DIR)/design.json
	@mkdir -p $(ECO1_OUTCOME_DIR)
	cd $(ECO1_SRC) && verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --Mdir $(ECO1_OUTCOME_DIR)/obj -o xse_tb $(SIM_MODELS) -Irtl -Itb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/xse_tb.sv $(ECO1_PROBE) > $(ECO1_OUTCOME_DIR)/build.log 2>&1
	@cd $(ECO1_SRC) && failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  $(ECO1_OUTCOME_DIR)/obj/xse_tb $$args $(BENCH_PERIOD) > $(ECO1_OUTCOME_DIR)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -h 'PROBE SUMMARY' $(ECO1_OUTCOME_DIR)/$$run.log | cut -d' ' -f3-)"; \
	  if ! grep -q '^BENCH PASS' $(ECO1_OUTCOME_DIR)/$$run.log || ! grep -q 'PROBE SUMMARY.* wrong 0 ' $(ECO1_OUTCOME_DIR)/$$run.log \
	     || grep -q 'WRONG\|PROBE mismatch' $(ECO1_OUTCOME_DIR)/$$run.log; then \
	    echo "$$run: FAIL, see $(ECO1_OUTCOME_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: eco1-bench-outcomes
