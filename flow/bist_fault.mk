# memory BIST with one macro cell stuck, on the RTL and on the netlist
GATE_NETLIST ?= $(BUILD)/pnr/place.v
GATESIM_DIR  ?= $(BUILD)/gatesim
PDK_CELLS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  ?= $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v -DFUNCTIONAL $(SRAM_MODELS)
BIST_DIR     := $(GATESIM_DIR)/bist
BIST_BENCH   := tests/bist/xse_bist_fault_tb.sv
RTL_DIR      ?= rtl
RTL_FILES    ?= $(RTL)
TB_DIR       ?= tb
BIST_SIM      = timeout 600 $(SIM) $(SIM_FLAGS) $(SIM_TOP) xse_bist_fault_tb
BIST_RTL      = $(SIM_MODELS) -I$(RTL_DIR) -I$(TB_DIR) $(RTL_FILES) $(BIST_BENCH)
BIST_NETLIST  = $(GATE_MODELS) -I$(TB_DIR) $(GATE_NETLIST) $(BIST_BENCH)

# each run names the macro instance, the cell, its stuck value and the fail map bit it expects
BIST_RUNS := none cb2 hm1 lb0 hm0
BIST_none := +expect=none
BIST_cb2  := '+fault=u_cbuf.g_macro[2].u_sram.u_macro' +address=301 +bit=41 +stuck=1 +expect=CB2
BIST_hm1  := '+fault=u_hbuf.g_macro[1].u_sram.u_macro' +address=77 +bit=19 +stuck=0 +expect=HM1
BIST_lb0  := '+fault=u_lbuf.g_macro[0].u_sram.u_macro' +address=511 +bit=63 +stuck=0 +expect=LB0
BIST_hm0  := '+fault=u_hbuf.g_macro[0].u_sram.u_macro' +address=0 +bit=0 +stuck=1 +expect=HM0

# the CB2 fault read against the next macro's bit
BIST_WRONG := CB3

# $(1) names the log, $(2) gives the sources and $(3) the plusargs
define bist_run
	@mkdir -p $(BIST_DIR)
	$(BIST_SIM) $(2) $(3) > $(BIST_DIR)/$(1).log 2>&1 \
	  || (grep -E "^BIST FAULT|ERROR" $(BIST_DIR)/$(1).log | tail -20; false)
	@grep -q "^BIST FAULT fail map" $(BIST_DIR)/$(1).log
	@grep -q "^BIST FAULT PASS" $(BIST_DIR)/$(1).log
	@echo "$(1): $$(grep -E '^BIST FAULT (macro|no fault|status|fail map)' $(BIST_DIR)/$(1).log | sed 's/^BIST FAULT //' | paste -sd '|' -)"
endef

.PHONY: bist-fault bist-fault-rtl bist-fault-netlist bist-fault-fails

bist-fault: bist-fault-rtl bist-fault-netlist

bist-fault-rtl: $(addprefix bist-fault-rtl-,$(BIST_RUNS))

bist-fault-netlist: $(addprefix bist-fault-netlist-,$(BIST_RUNS))

bist-fault-rtl-%:
	$(call bist_run,rtl_$*,$(BIST_RTL),$(BIST_$*))

bist-fault-netlist-%: $(GATE_NETLIST)
	$(call bist_run,netlist_$*,$(BIST_NETLIST),$(BIST_$*))

bist-fault-fails: $(GATE_NETLIST)
	@mkdir -p $(BIST_DIR)
	! $(BIST_SIM) $(BIST_NETLIST) $(filter-out +expect=%,$(BIST_cb2)) +expect=$(BIST_WRONG) \
	  > $(BIST_DIR)/netlist_wrong.log 2>&1
	@grep -q "^BIST FAULT FAIL: fail map [0-9a-f]* names CB2, expected $(BIST_WRONG)$$" $(BIST_DIR)/netlist_wrong.log
	@grep -E "^BIST FAULT (macro|fail map|FAIL)" $(BIST_DIR)/netlist_wrong.log
