# hold cells of a finished layout, by the stage that put them in and the paths they serve
# The layout is read as it stands and never rebuilt from here, so a missing database or
# SPEF file stops the account instead of starting the flow.
LAYOUT_DIR  ?= $(PNR_DIR)
HOLD_DIR    ?= $(LAYOUT_DIR)/hold_account
HOLD_REPORT ?= $(LAYOUT_DIR)/hold_account.txt
HOLD_COMMAND ?= make hold-account LAYOUT_DIR=$(LAYOUT_DIR)
HOLD_STAGES := place cts groute route eco
HOLD_START_DIR ?= $(LAYOUT_DIR)
# stages of a later ECO, each NAME=DATABASE, made after those of HOLD_START_DIR
HOLD_ECO_STAGES ?=
HOLD_PARASITICS := extracted placement global_routing
HOLD_ROUTE_RC ?= rules

.PHONY: hold-account
hold-account:
	@mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.tsv
	printf '%s\n' $(HOLD_STAGES) | xargs -P 4 -I {} sh -c \
	  'OUT=$(HOLD_START_DIR) DUMP=$(HOLD_DIR) STAGE={} $(PNR_RUN) flow/hold_account.tcl > $(HOLD_DIR)/stage_{}.log 2>&1 || { tail -5 $(HOLD_DIR)/stage_{}.log; exit 1; }'
	$(if $(HOLD_ECO_STAGES),printf '%s\n' $(HOLD_ECO_STAGES) | xargs -P 4 -I {} sh -c \
	  'stage={}; OUT=$(LAYOUT_DIR) DUMP=$(HOLD_DIR) STAGE=$${stage%%=*} STAGE_DB=$${stage#*=} $(PNR_RUN) flow/hold_account.tcl \
	    > $(HOLD_DIR)/stage_$${stage%%=*}.log 2>&1 || { tail -5 $(HOLD_DIR)/stage_$${stage%%=*}.log; exit 1; }')
	printf '%s\n' $(HOLD_PARASITICS) | xargs -P 3 -I {} sh -c \
	  'OUT=$(LAYOUT_DIR) DUMP=$(HOLD_DIR) PARASITICS={} ROUTE_RC=$(HOLD_ROUTE_RC) $(PNR_RUN) flow/hold_account.tcl > $(HOLD_DIR)/final_{}.log 2>&1 || { tail -5 $(HOLD_DIR)/final_{}.log; exit 1; }'
	python3 flow/hold_account.py $(HOLD_DIR) $(HOLD_REPORT) --title "$(LAYOUT_DIR)" --command "$(HOLD_COMMAND)" --route-rc $(HOLD_ROUTE_RC)$(if $(HOLD_ECO_STAGES), \
	  --stages $(HOLD_STAGES) $(foreach stage,$(HOLD_ECO_STAGES),$(firstword $(subst =, ,$(stage)))))
