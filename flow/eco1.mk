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
