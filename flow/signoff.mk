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

# ECO 2: the same steps on the ECO database, its netlist and the patched sources, in a make
# that takes the ECO's final database as it stands, and the checks of a metal-only fix
ECO2_PNR ?= $(ECO2_DIR)/pnr
ECO2_BACKEND ?= $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO2_PNR) -o $(ECO2_PNR)/eco.odb -o $(BUILD)/stamps/finish
ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO2_RTL = $(if $(wildcard $(ECO2_DIR)/design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DIR)/design.json'))['files']))"),\
  $(error $(ECO2_DIR)/design.json is missing, see make eco2-src))

# ECO2_RTL goes to the sub-make unexpanded, since the patched design is written by the
# ECO's build.
ECO2_VARIABLES = GATE_NETLIST=$(ECO2_PNR)/final.v GATESIM_DIR=$(ECO2_DIR)/gatesim \
  SIGNOFF_CONFIG=signoff/xse_top_eco2.toml SIGNOFF_OUT=$(BUILD)/signoff/xse_top_eco2 "SIGNOFF_FLAGS=$(ECO2_SIGNOFF_FLAGS)" \
  RTL_DIR=$(ECO2_SRC)/rtl TB_DIR=$(ECO2_SRC)/tb 'RTL_FILES=$$(ECO2_RTL)' \
  SPARES_DEF=$(ECO2_PNR)/final.def SPARES_CHAINS=$(ECO2_PNR)/scan_chains.txt SPARES_DIR=$(ECO2_DIR)/check_targets

ECO2_STEPS := $(SIGNOFF_STEPS) hold-account spare-leaves-root-fails check-spares-eco-fails gds-xor gds-xor-fails

eco2-signoff-build: $(ECO2_PNR)/final.def
	+$(ECO2_BACKEND) signoff-build

ECO2_CHECKS := $(filter-out signoff-build hold-account,$(ECO2_STEPS))
$(addprefix eco2-,$(ECO2_CHECKS)): eco2-%:
	+$(ECO2_BACKEND) $* $(ECO2_VARIABLES)

# The faults of the patched sources are planted in the patched copy itself, so each patch is
# rewritten with its paths under that copy.
eco2-faults: $(ECO2_DIR)/design.json
	rm -rf $(ECO2_DIR)/faults
	@mkdir -p $(ECO2_DIR)/faults
	@for patch in $(ECO2_SRC)/tests/faults/*.patch; do \
	  sed -e 's,^\(---\|+++\) \([ab]\)/,\1 \2/$(ECO2_SRC)/,' $$patch > $(ECO2_DIR)/faults/$$(basename $$patch) || exit 1; \
	done; ls $(ECO2_DIR)/faults
eco2-signoff-command: eco2-faults

# hold cells of the ECO database, with the ECO's stages (ECO2_HOLD_STAGES, each
# NAME=DATABASE) after release 2.0's
ECO2_HOLD_STAGES ?=
eco2-hold-account:
	+$(ECO2_BACKEND) hold-account HOLD_START_DIR=$(PNR_DIR) HOLD_COMMAND="make eco2-hold-account" \
	  HOLD_ECO_STAGES="$(ECO2_HOLD_STAGES)"

# power by branch and unit at the three loads, with the sign-off command's readings
eco2-power-account:
	+$(ECO2_BACKEND) power-account $(ECO2_VARIABLES) ACCOUNT_SIGNOFF=$(BUILD)/signoff/eco2_power \
	  ACCOUNT_CONFIG="full=signoff/xse_top_eco2.toml idle=signoff/xse_top_eco2.idle.toml partial=signoff/xse_top_eco2.partial.toml"

# the committed views follow the ECO database, which release 2.1 hands off
eco2-views-update:
	+$(ECO2_BACKEND) views-update

# $(1) names the database, $(2) lists its steps, $(3) is the prefix of their targets and $(4)
# gives their variables
define signoff_steps
passed=0; failed=0; failures=""; \
for step in $(2); do \
  echo "== $(1): $$step"; \
  if $(MAKE) --no-print-directory $(3)$$step $(4); then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
done; \
echo "signoff $(1): $$passed passed, $$failed failed:$${failures:- none}"; \
all_passed=$$((all_passed + passed)); all_failed=$$((all_failed + failed))
endef

# release 2.0's database and its GDS first, then both levels side by side, each with its
# steps in order and its log in build/signoff; the ECO's level needs only the base's final
# DEF, netlist and GDS
signoff:
	+@$(MAKE) --no-print-directory gds
	+@SIGNOFF_STEPS="$(SIGNOFF_STEPS)" ECO2_STEPS="$(ECO2_STEPS)" FINAL_NETLIST=$(FINAL_NETLIST) MAKE="$(MAKE)" \
	  flow/signoff_levels.sh $(BUILD)/signoff

# the ECO's level alone
eco2-signoff:
	@all_passed=0; all_failed=0; \
	$(call signoff_steps,xse_top_eco2,$(ECO2_STEPS),eco2-); \
	test $$all_failed -eq 0

.PHONY: signoff signoff-build signoff-command eco2-signoff eco2-signoff-build eco2-faults eco2-hold-account eco2-power-account \
  eco2-views-update $(addprefix eco2-,$(ECO2_CHECKS))
