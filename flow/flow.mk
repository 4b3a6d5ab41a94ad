# floorplan and placement
PNR_DIR := $(BUILD)/pnr

$(PNR_DIR)/floorplan.odb: $(BUILD)/synth/xse_top.v $(BUILD)/stamps/flow $(BUILD)/stamps/constraints
	@mkdir -p $(PNR_DIR)
	NETLIST=$(BUILD)/synth/xse_top.v OUT=$(PNR_DIR) $(PNR_RUN) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || (tail -20 $(PNR_DIR)/floorplan.log; false)

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb
	OUT=$(PNR_DIR) $(PNR_RUN) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || (tail -20 $(PNR_DIR)/place.log; false)

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
