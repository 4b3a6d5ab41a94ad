include tools/tools.mk

BUILD      := build
PDK_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(PDK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(PDK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(PDK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := tb/models/sg13g2_slgcp_1.sv
SIM_MODELS := -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS)

RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_TCL   := flow/read.tcl flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/taps.tcl flow/scan_swap.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place.tcl
STAMP      := python3 flow/stamp.py

.PHONY: all rtl synth floorplan place unit model-test cases ci clean FORCE
all: place

# content stamps: a stage reruns only when what it reads has changed
$(BUILD)/stamps/rtl: FORCE
	@$(STAMP) $@ $(RTL) design.json
$(BUILD)/stamps/constraints: FORCE
	@$(STAMP) $@ $(CONSTRAINTS)
$(BUILD)/stamps/flow: FORCE
	@$(STAMP) $@ $(FLOW_TCL)
$(BUILD)/stamps/synth-script: FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk

include tools/synth.mk
include flow/flow.mk
include flow/ci.mk
include flow/backend.mk
include flow/scan_sim.mk
include flow/xstate.mk
include flow/power.mk
include flow/bist_fault.mk
include flow/signoff.mk

unit:
-include tests/unit/*.mk
-include model/model.mk
-include tb/bench.mk

clean:
	rm -rf $(BUILD)/*
include flow/hold_account.mk
