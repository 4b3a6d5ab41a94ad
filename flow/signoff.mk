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

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step GATE_NETLIST=$(FINAL_NETLIST); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed:$${failures:- none}"; \
	test $$failed -eq 0

.PHONY: signoff signoff-build signoff-command
