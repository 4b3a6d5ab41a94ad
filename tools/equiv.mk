# equivalence of the placed netlist against the RTL
EQUIV_DIR  := $(BUILD)/equiv
EQUIV_WALL ?= 420
EQUIV_THREADS ?= 8
EQUIV_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CLOCKS := $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
EQUIV_RESETS := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(r['port'] + '=' + ('0' if r['active'] == 'low' else '1') for r in [d['reset']] + d.get('more_resets', [])))")

# scan is stitched after synthesis, so its outputs leave both sides and its enables are held off
EQUIV_REMOVED := scan_out
EQUIV_HELD    := scan_en=0 scan_mode=0
EQUIV_COMMON  = --top xse_top $(addprefix --liberty ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
  $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --reset ,$(EQUIV_RESETS)) $(addprefix --constant ,$(EQUIV_HELD)) \
  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS)

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder
define run_equiv
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -v 'search is at work' run.log | grep -E 'Verdict|diagnosis' | cut -c1-400; \
  echo "equiv $(notdir $(1)): exit $$status"; test $$status -eq 0
endef

$(EQUIV_DIR)/ref.v: $(BUILD)/stamps/rtl $(BUILD)/synth/files.txt tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH) ref --top xse_top $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/ref.findings -o $@ $$(cat $(BUILD)/synth/files.txt) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; false)

# The placed netlist is proved against the synthesized one, and that against the RTL with the
# synthesis stages as hints. The direct proof ended with no answer after 13 minutes, finding no
# relation for some 5,000 registers, while the two steps take about a minute.
equiv-rtl: $(EQUIV_DIR)/ref.v $(BUILD)/synth/xse_top.v
	python3 tools/equiv.py --work $(EQUIV_DIR)/rtl --golden $(EQUIV_DIR)/ref.v --findings $(EQUIV_DIR)/ref.findings \
	  --candidate $(BUILD)/synth/xse_top.v --hints $(BUILD)/synth/hints $(EQUIV_COMMON)
	$(call run_equiv,$(EQUIV_DIR)/rtl)

equiv-placed: $(BUILD)/synth/xse_top.v $(PNR_DIR)/place.odb
	python3 tools/equiv.py --work $(EQUIV_DIR)/placed --golden $(BUILD)/synth/xse_top.v \
	  --candidate $(PNR_DIR)/place.v $(EQUIV_COMMON)
	$(call run_equiv,$(EQUIV_DIR)/placed)

equiv: equiv-rtl equiv-placed

.PHONY: equiv equiv-rtl equiv-placed
