# full sign-off: every level from the sources to GDS, then the sign-off command and the
# project's own checks on the final netlist; each step runs even after a failure
FINAL_NETLIST := $(PNR_DIR)/final.v

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares with
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= $(BUILD)/signoff/xse_top

signoff-build: gds views clock-report image

signoff-command: signoff-build
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

SIGNOFF_STEPS := signoff-build signoff-command clock-report check-targets-final scan-sim scan-sim-fails xstate xstate-fails power power-fails bist-fault bist-fault-fails

# ECO 1: the same steps on the ECO database, its netlist and the patched sources, in a make
# that takes the ECO's final database as it stands (ECO1_BACKEND)
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO1_RTL = $(if $(wildcard $(ECO1_DIR)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DIR)/design.json'))['files']))"),\
  $(error $(ECO1_DIR)/design.json is missing, see make eco1-src))

# ECO1_RTL goes to the sub-make unexpanded, since the patched design is written by the
# first step.
ECO1_VARIABLES = GATE_NETLIST=$(ECO1_PNR)/final.v GATESIM_DIR=$(ECO1_DIR)/gatesim \
  SIGNOFF_CONFIG=signoff/xse_top_eco1.toml SIGNOFF_OUT=$(BUILD)/signoff/xse_top_eco1 "SIGNOFF_FLAGS=$(ECO1_SIGNOFF_FLAGS)" \
  RTL_DIR=$(ECO1_SRC)/rtl TB_DIR=$(ECO1_SRC)/tb 'RTL_FILES=$$(ECO1_RTL)'

eco1-signoff-build: eco1-layout
	+$(ECO1_BACKEND) signoff-build

# eco1-clock-report comes with the ECO's layout rules
ECO1_CHECKS := $(filter-out signoff-build clock-report,$(SIGNOFF_STEPS))
$(addprefix eco1-,$(ECO1_CHECKS)): eco1-%:
	+$(ECO1_BACKEND) $* $(ECO1_VARIABLES)

# $(1) names the database, $(2) is the prefix of its steps' targets and $(3) gives their variables
define signoff_steps
passed=0; failed=0; failures=""; \
for step in $(SIGNOFF_STEPS); do \
  echo "== $(1): $$step"; \
  if $(MAKE) --no-print-directory $(2)$$step $(3); then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
done; \
echo "signoff $(1): $$passed passed, $$failed failed:$${failures:- none}"; \
all_passed=$$((all_passed + passed)); all_failed=$$((all_failed + failed))
endef

signoff:
	@all_passed=0; all_failed=0; \
	$(call signoff_steps,xse_top,,GATE_NETLIST=$(FINAL_NETLIST)); \
	$(call signoff_steps,xse_top_eco1,eco1-); \
	echo "signoff: $$all_passed passed, $$all_failed failed"; \
	test $$all_failed -eq 0

# the committed views follow the ECO database, which release 1.4 hands off
eco1-views-update:
	+$(ECO1_BACKEND) views-update

# power and hold accounts of the ECO database
eco1-power-account:
	+$(ECO1_BACKEND) power-account $(ECO1_VARIABLES) ACCOUNT_SIGNOFF=$(BUILD)/signoff/eco1_power \
	  ACCOUNT_CONFIG="full=signoff/xse_top_eco1.toml idle=signoff/xse_top_eco1.idle.toml partial=signoff/xse_top_eco1.partial.toml"

eco1-hold-account:
	+$(ECO1_BACKEND) hold-account HOLD_START_DIR=$(PNR_DIR) HOLD_COMMAND="make eco1-hold-account" \
	  HOLD_ECO_STAGES="$(foreach stage,edit placed routed repair,eco1_$(stage)=$(ECO1_PNR)/$(stage).odb)"

.PHONY: signoff signoff-build signoff-command eco1-signoff-build $(addprefix eco1-,$(ECO1_CHECKS)) eco1-views-update eco1-power-account eco1-hold-account
