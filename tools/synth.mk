# synthesis
$(BUILD)/synth/files.txt: $(BUILD)/stamps/rtl
	@mkdir -p $(dir $@)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

$(BUILD)/synth/xse_top.v: $(BUILD)/synth/files.txt $(BUILD)/stamps/constraints $(BUILD)/stamps/synth-script
	$(SYNTH) tools/synth.tcl $(BUILD)/synth $(BUILD)/synth/files.txt > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; false)
	grep -E "FLOW-04[0-6]" $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/xse_top.v
