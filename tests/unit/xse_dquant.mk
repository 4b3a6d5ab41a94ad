PYTHON ?= python3

DQUANT_DIR := build/unit/dquant
DQUANT_SRC := rtl/xse_pkg.sv rtl/xse_sram_sp512x64.sv rtl/xse_sram_dp256x32.sv \
              rtl/xse_cbuf.sv rtl/xse_hbuf.sv rtl/xse_dquant.sv tests/unit/xse_dquant_tb.sv

# model precincts as CASE:FRAME:INDEX:NAME, each with the reference it was coded against
DQUANT_PRECINCTS := tiny:1:0:tiny small:1:1:small full:0:0:full
DQUANT_SECTIONS := coefficients:coef groups:groups histograms:hist reference_in:ref

.PHONY: unit-dquant
unit: unit-dquant

unit-dquant:
	mkdir -p $(DQUANT_DIR)
	set -e; for precinct in $(DQUANT_PRECINCTS); do \
	  set -- $$(echo $$precinct | tr : ' '); \
	  for section in $(DQUANT_SECTIONS); do \
	    $(PYTHON) model/gen_cases.py --dump $$1 $$2 $$3 --only $${section%%:*} \
	      > $(DQUANT_DIR)/$$4.$${section##*:}; \
	  done; \
	done
	cd $(DQUANT_DIR) && $(SIM) $(SIM_FLAGS) --top xse_dquant_tb \
	  $(filter-out -DFUNCTIONAL,$(SIM_MODELS:tb/%=$(CURDIR)/tb/%)) -DFUNCTIONAL \
	  $(addprefix $(CURDIR)/,$(DQUANT_SRC)) +vectors=. $(DQUANT_ARGS)
