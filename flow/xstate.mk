# four-state reset check on the RTL and on the netlist
GATE_NETLIST ?= $(BUILD)/pnr/place.v
GATESIM_DIR  ?= $(BUILD)/gatesim
PDK_CELLS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  ?= $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v -DFUNCTIONAL $(SRAM_MODELS)
XSTATE_BENCH := tests/xstate/xse_xstate_tb.sv
XSTATE_SIM    = $(SIM) $(SIM_FLAGS) --top xse_xstate_tb
RTL_DIR      ?= rtl
RTL_FILES    ?= $(RTL)

# the broken copy: this register loses its reset value
BROKEN_SOURCE   ?= $(RTL_DIR)/xse_bsout.sv
BROKEN_REGISTER ?= bs_tvalid

# $(1) names the log and $(2) gives the sources
define xstate_run
	@mkdir -p $(GATESIM_DIR)
	$(XSTATE_SIM) $(2) $(XSTATE_BENCH) > $(GATESIM_DIR)/$(1).log 2>&1 \
	  || (grep -E "unknown|XSTATE" $(GATESIM_DIR)/$(1).log | tail -20; false)
	@grep -q "^XSTATE PASS" $(GATESIM_DIR)/$(1).log
	@grep "^XSTATE" $(GATESIM_DIR)/$(1).log
endef

.PHONY: xstate xstate-rtl xstate-netlist xstate-fails

xstate: xstate-rtl xstate-netlist

xstate-rtl:
	$(call xstate_run,xstate_rtl,$(SIM_MODELS) -I$(RTL_DIR) $(RTL_FILES))

xstate-netlist: $(GATE_NETLIST)
	$(call xstate_run,xstate_netlist,$(GATE_MODELS) $(GATE_NETLIST))

xstate-fails:
	@mkdir -p $(GATESIM_DIR)/broken_rtl
	python3 tests/xstate/drop_reset.py $(BROKEN_SOURCE) $(BROKEN_REGISTER) \
	  $(GATESIM_DIR)/broken_rtl/$(notdir $(BROKEN_SOURCE))
	! $(XSTATE_SIM) $(SIM_MODELS) -I$(RTL_DIR) $(filter-out $(BROKEN_SOURCE),$(RTL_FILES)) \
	  $(GATESIM_DIR)/broken_rtl/$(notdir $(BROKEN_SOURCE)) $(XSTATE_BENCH) \
	  > $(GATESIM_DIR)/xstate_broken.log 2>&1
	@grep -q "^XSTATE FAIL" $(GATESIM_DIR)/xstate_broken.log
	@grep -E "$(BROKEN_REGISTER) is unknown|^XSTATE" $(GATESIM_DIR)/xstate_broken.log
