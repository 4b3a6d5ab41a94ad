CODER_FIFO_DIR := build/unit/coder_fifo
CODER_FIFO_SRC := rtl/xse_coder_fifo.sv tests/unit/xse_coder_fifo_tb.sv

.PHONY: unit-coder_fifo
unit: unit-coder_fifo

unit-coder_fifo:
	mkdir -p $(CODER_FIFO_DIR)
	cd $(CODER_FIFO_DIR) && $(SIM) $(SIM_FLAGS) --top xse_coder_fifo_tb $(addprefix $(CURDIR)/,$(CODER_FIFO_SRC)) $(CODER_FIFO_ARGS)
