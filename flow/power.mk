# power at full load, idle and partial load from the netlist's activity
GATE_NETLIST ?= $(BUILD)/pnr/place.v
GATESIM_DIR  ?= $(BUILD)/gatesim
PDK_CELLS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  ?= $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v -DFUNCTIONAL $(SRAM_MODELS)
POWER_DEF    ?= $(GATE_NETLIST:.v=.def)
POWER_SPEF   ?= $(GATE_NETLIST:.v=.spef)
POWER_DIR    := $(GATESIM_DIR)/power
TB_DIR       ?= tb
POWER_SOURCES = $(GATE_MODELS) -I$(TB_DIR) $(GATE_NETLIST) $(TB_DIR)/xse_tb.sv tests/power/xse_power_probe.sv

.PHONY: power power-fails power-account

power: $(GATE_NETLIST)
	python3 flow/power.py --sim "$(SIM) $(SIM_FLAGS)" --sources "$(POWER_SOURCES)" \
	  --sta "$(PNR_RUN)" --netlist $(GATE_NETLIST) --def $(POWER_DEF) --spef $(POWER_SPEF) \
	  --out $(POWER_DIR) --period-ns 8.333

# the idle check on a copy of the netlist whose CB root gate is held open must name that gate
OPEN_GATE ?= u_cb_gate.u_icg
power-fails: $(GATE_NETLIST)
	@mkdir -p $(POWER_DIR)_open
	python3 tests/power/open_gate.py $(GATE_NETLIST) $(OPEN_GATE) $(POWER_DIR)_open/open_gate.v
	! python3 flow/power.py --sim "$(SIM) $(SIM_FLAGS)" \
	  --sources "$(subst $(GATE_NETLIST),$(POWER_DIR)_open/open_gate.v,$(POWER_SOURCES))" \
	  --sta "$(PNR_RUN)" --netlist $(POWER_DIR)_open/open_gate.v --out $(POWER_DIR)_open --period-ns 8.333 \
	  --loads idle > $(POWER_DIR)_open/power.log 2>&1
	@grep -q "idle: root gate enable $(OPEN_GATE)/GATE is high at a clock edge in the window" $(POWER_DIR)_open/power.log
	@grep -E "^idle .*gate open|root gate enable" $(POWER_DIR)_open/power.log

# power by branch, unit and memory group at the three loads, with the sign-off command's
# reading of each load in a run of its own (runs/power-1.rst)
ACCOUNT_DIR   := $(GATESIM_DIR)/account
ACCOUNT_LIBS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ACCOUNT_CONFIG ?= full=signoff/xse_top.toml idle=signoff/xse_top.idle.toml partial=signoff/xse_top.partial.toml
ACCOUNT_SIGNOFF ?= $(BUILD)/signoff/power

power-account: $(GATE_NETLIST)
	@mkdir -p $(ACCOUNT_DIR) $(BUILD)/signoff
	python3 flow/power.py --sim "$(SIM) $(SIM_FLAGS)" --sources "$(POWER_SOURCES)" \
	  --sta "$(PNR_RUN)" --netlist $(GATE_NETLIST) --def $(POWER_DEF) --spef $(POWER_SPEF) \
	  --out $(ACCOUNT_DIR) --period-ns 8.333 --account --jobs 3 > $(ACCOUNT_DIR).log 2>&1 || true
	@for entry in $(ACCOUNT_CONFIG); do \
	  signoff run $${entry#*=} --only power --out $(ACCOUNT_SIGNOFF)_$${entry%%=*} \
	    > $(ACCOUNT_SIGNOFF)_$${entry%%=*}.log 2>&1 & \
	done; wait
	python3 flow/power_account.py --netlist $(GATE_NETLIST) --liberty $(ACCOUNT_LIBS) --dir $(ACCOUNT_DIR) \
	  --signoff $(foreach entry,$(ACCOUNT_CONFIG),$(firstword $(subst =, ,$(entry)))=$(ACCOUNT_SIGNOFF)_$(firstword $(subst =, ,$(entry)))) \
	  --out $(ACCOUNT_DIR)/account.txt
	@cat $(ACCOUNT_DIR)/account.txt
