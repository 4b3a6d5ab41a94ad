# power at full load, idle and partial load from the netlist's activity
GATE_NETLIST ?= $(BUILD)/pnr/place.v
GATESIM_DIR  ?= $(BUILD)/gatesim
PDK_CELLS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  ?= $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v -DFUNCTIONAL $(SRAM_MODELS)
POWER_DEF    ?= $(GATE_NETLIST:.v=.def)
POWER_SPEF   ?= $(GATE_NETLIST:.v=.spef)
POWER_DIR    := $(GATESIM_DIR)/power
POWER_SOURCES = $(GATE_MODELS) -Itb $(GATE_NETLIST) tb/xse_tb.sv tests/power/xse_power_probe.sv

.PHONY: power

power: $(GATE_NETLIST)
	python3 flow/power.py --sim "$(SIM) $(SIM_FLAGS)" --sources "$(POWER_SOURCES)" \
	  --sta "$(PNR_RUN)" --netlist $(GATE_NETLIST) --def $(POWER_DEF) --spef $(POWER_SPEF) \
	  --out $(POWER_DIR) --period-ns 8.333
