CTRL_BUILD := build/unit/ctrl

CTRL_RTL := rtl/xse_pkg.sv \
            rtl/xse_sync.sv \
            rtl/xse_rst_sync.sv \
            rtl/xse_clkgate.sv \
            rtl/xse_sram_sp512x64.sv \
            rtl/xse_sram_dp256x32.sv \
            rtl/xse_xfer.sv \
            rtl/xse_ring.sv \
            rtl/xse_tap.sv \
            rtl/xse_ctrl_march.sv \
            rtl/xse_mbist.sv \
            rtl/xse_ctrl.sv

# kit models with one cell stuck at 1, for the BIST fault runs
CTRL_STUCK := $(CTRL_BUILD)/xse_tb_sram_1p_stuck.v $(CTRL_BUILD)/xse_tb_sram_2p_stuck.v

$(CTRL_BUILD)/xse_tb_sram_1p_stuck.v: $(PDK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	mkdir -p $(CTRL_BUILD)
	sed -e 's/module SRAM_1P_behavioral_bm_bist/module xse_tb_sram_1p_stuck/' \
	    -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] | ((ADDR_MUX == 300) << 17);/' $< > $@
	grep -q 'ADDR_MUX == 300' $@

$(CTRL_BUILD)/xse_tb_sram_2p_stuck.v: $(PDK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
	mkdir -p $(CTRL_BUILD)
	sed -e 's/module SRAM_2P_behavioral_bm_bist/module xse_tb_sram_2p_stuck/' \
	    -e 's/dr_a_r<=mem_arr\[A_ADDR_MUX\];/dr_a_r<=mem_arr[A_ADDR_MUX] | ((A_ADDR_MUX == 77) << 3);/' \
	    -e 's/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] | ((B_ADDR_MUX == 77) << 3);/' $< > $@
	grep -q 'A_ADDR_MUX == 77' $@
	grep -q 'B_ADDR_MUX == 77' $@

CTRL_SIM = $(SIM) $(SIM_FLAGS) $(SIM_MODELS) $(CTRL_RTL)

.PHONY: unit-ctrl
unit: unit-ctrl

unit-ctrl: $(CTRL_STUCK)
	$(CTRL_SIM) $(CTRL_STUCK) tests/unit/xse_mbist_tb.sv --top xse_mbist_tb > $(CTRL_BUILD)/mbist.log || (tail -20 $(CTRL_BUILD)/mbist.log; false)
	$(CTRL_SIM) $(CTRL_STUCK) tests/unit/xse_mbist_tb.sv --top xse_mbist_tb +define+STUCK_MACRO=5 > $(CTRL_BUILD)/mbist_stuck_cb2.log || (tail -20 $(CTRL_BUILD)/mbist_stuck_cb2.log; false)
	$(CTRL_SIM) $(CTRL_STUCK) tests/unit/xse_mbist_tb.sv --top xse_mbist_tb +define+STUCK_MACRO=15 > $(CTRL_BUILD)/mbist_stuck_hm1.log || (tail -20 $(CTRL_BUILD)/mbist_stuck_hm1.log; false)
	grep -h 'UNIT PASS' $(CTRL_BUILD)/mbist*.log
	$(CTRL_SIM) tests/unit/xse_ring_tb.sv --top xse_ring_tb > $(CTRL_BUILD)/ring.log || (tail -20 $(CTRL_BUILD)/ring.log; false)
	grep -h 'UNIT PASS' $(CTRL_BUILD)/ring.log
	$(CTRL_SIM) tests/unit/xse_tap_tb.sv --top xse_tap_tb > $(CTRL_BUILD)/tap.log || (tail -20 $(CTRL_BUILD)/tap.log; false)
	grep -h 'UNIT PASS' $(CTRL_BUILD)/tap.log
	$(CTRL_SIM) tests/unit/xse_ctrl_tb.sv --top xse_ctrl_tb > $(CTRL_BUILD)/ctrl.log || (tail -20 $(CTRL_BUILD)/ctrl.log; false)
	grep -h 'UNIT PASS' $(CTRL_BUILD)/ctrl.log
