# scan shift simulation of the stitched netlist
GATE_NETLIST ?= $(BUILD)/pnr/place.v
SCAN_CHAINS  ?= $(dir $(GATE_NETLIST))scan_chains.txt
GATESIM_DIR  ?= $(BUILD)/gatesim
PDK_CELLS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  ?= $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v -DFUNCTIONAL $(SRAM_MODELS)
SCAN_BENCH   := tests/scan/xse_scan_tb.sv
SCAN_SIM      = $(SIM) $(SIM_FLAGS) --top xse_scan_tb $(GATE_MODELS)
BROKEN_CHAIN ?= 5

.PHONY: scan-sim scan-sim-fails

scan-sim: $(GATE_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(GATESIM_DIR)
	$(SCAN_SIM) $(GATE_NETLIST) $(SCAN_BENCH) +chains=$(SCAN_CHAINS) > $(GATESIM_DIR)/scan.log 2>&1 \
	  || (grep -E "chain|SCAN" $(GATESIM_DIR)/scan.log | tail -20; false)
	@grep -q "^SCAN PASS" $(GATESIM_DIR)/scan.log
	@grep "^SCAN" $(GATESIM_DIR)/scan.log

# one register of a chain is bypassed in a copy of the netlist, and the flush must find that chain short
scan-sim-fails: $(GATE_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(GATESIM_DIR)
	python3 flow/scan_break.py $(GATE_NETLIST) $(SCAN_CHAINS) $(BROKEN_CHAIN) $(GATESIM_DIR)/broken.v
	! $(SCAN_SIM) $(GATESIM_DIR)/broken.v $(SCAN_BENCH) +chains=$(SCAN_CHAINS) \
	  > $(GATESIM_DIR)/scan_broken.log 2>&1
	@grep -q "^SCAN FAIL: 1 of" $(GATESIM_DIR)/scan_broken.log
	@grep -E "chain $(BROKEN_CHAIN): .*follows scan_in after|^SCAN" $(GATESIM_DIR)/scan_broken.log
