# full sign-off: every level from the sources to GDS, then the sign-off command and the
# project's own checks on the final netlist; each step runs even after a failure
FINAL_NETLIST := $(PNR_DIR)/final.v

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= $(BUILD)/signoff/xse_top

signoff-build: gds views clock-report image

signoff-command: signoff-build
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

SIGNOFF_STEPS := signoff-build signoff-command clock-report check-targets-final spare-leaves spare-leaves-fails scan-sim scan-sim-fails xstate xstate-fails power power-fails bist-fault bist-fault-fails

# the database and its GDS first, then the level's steps in order, with its log in
# build/signoff
signoff:
	+@$(MAKE) --no-print-directory gds
	+@SIGNOFF_STEPS="$(SIGNOFF_STEPS)" FINAL_NETLIST=$(FINAL_NETLIST) MAKE="$(MAKE)" \
	  flow/signoff_levels.sh $(BUILD)/signoff

.PHONY: signoff signoff-build signoff-command
