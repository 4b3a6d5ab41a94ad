RC_BUILD := build/unit/rc
RC_SOURCES := $(abspath rtl/xse_pkg.sv rtl/xse_clkgate.sv $(CELL_MODELS) rtl/xse_rc_unit.sv \
              rtl/xse_rc_sums.sv rtl/xse_rc_length.sv rtl/xse_rc.sv tests/unit/xse_rc_tb.sv)
RC_SETTINGS := 8 11 16

# model precincts as case:frame:index:alternative:budget:gains:force_intra
RC_PRECINCTS := \
  full:0:0:normal:2400:00000000000000000000:1 \
  full:0:5:normal:2400:00000000000000000000:1 \
  full:0:11:normal:2400:00000000000000000000:1 \
  partial:0:4:normal:1500:00111101001111001111:1 \
  partial:1:0:normal:1500:00111101001111001111:0 \
  partial:1:3:normal:1500:00111101001111001111:0 \
  partial:1:3:forced:1500:00111101001111001111:1 \
  partial:1:11:normal:1500:00111101001111001111:0 \
  small:1:0:normal:300:00000000000000000000:0 \
  small:2:3:normal:300:00000000000000000000:0 \
  refresh:1:1:normal:300:11111111111111111111:0 \
  refresh:2:2:normal:300:11111111111111111111:1 \
  tiny:1:0:normal:40:00000000000000000000:0 \
  tiny:1:1:normal:40:00000000000000000000:0 \
  tiny:1:1:forced:40:00000000000000000000:1 \
  tinyerr:0:0:normal:30:22222222222222222222:1 \
  tinyerr:0:1:normal:30:22222222222222222222:1

# one record of 200 words: budget, force_intra, diff_en, 20 gains, setting,
# diff, budget error, 4 count and 4 data subpacket bytes, 6 spare words and
# the 160 histogram words
RC_RECORD_AWK := \
  { sub(/^\/\/ */, "// ") } \
  /^\/\/ histogram words/ { h = 1; next } \
  /^\/\// { h = 0 } \
  h && /^[0-9a-f]+ / { hist[n++] = $$1 } \
  /^\/\/ setting [0-9]+ diff/ { setting = $$3; diff = $$5; err = $$7 } \
  /^\/\/ count bytes/ { gsub(/[][,]/, " "); for (p = 0; p < 4; p++) { cb[p] = $$(4 + p); db[p] = $$(10 + p) } } \
  END { \
    printf "%08x\n%08x\n%08x\n", budget, force, 1; \
    for (b = 0; b < 20; b++) printf "%08x\n", substr(gains, b + 1, 1); \
    printf "%08x\n%08x\n%08x\n", setting, diff, err; \
    for (p = 0; p < 4; p++) printf "%08x\n", cb[p]; \
    for (p = 0; p < 4; p++) printf "%08x\n", db[p]; \
    for (i = 0; i < 6; i++) printf "%08x\n", 0; \
    for (w = 0; w < 160; w++) print hist[w]; \
  }

$(RC_BUILD)/precincts.hex: model/gen_cases.py model/xse_model.py tests/unit/xse_rc.mk
	mkdir -p $(RC_BUILD)
	printf '%08x\n' $(words $(RC_PRECINCTS)) > $@.tmp
	for p in $(RC_PRECINCTS); do \
	  set -- $$(echo $$p | tr : ' '); \
	  alternative=; \
	  if [ $$4 = forced ]; then alternative=--forced; fi; \
	  python3 model/gen_cases.py --dump $$1 $$2 $$3 --only histograms --only decision $$alternative \
	    | awk -v budget=$$5 -v gains=$$6 -v force=$$7 '$(RC_RECORD_AWK)' >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

.PHONY: unit-rc
unit: unit-rc

unit-rc: $(RC_BUILD)/precincts.hex
	for n in $(RC_SETTINGS); do \
	  mkdir -p $(RC_BUILD)/n$$n; \
	  (cd $(RC_BUILD)/n$$n && $(SIM) $(SIM_FLAGS) $(RC_SOURCES) --top xse_rc_tb \
	    -G NUM_SETTINGS=$$n +dumps=../precincts.hex +misses=$(call unit_misses,rc) > sim.log 2>&1); \
	  status=$$?; \
	  tail -n 3 $(RC_BUILD)/n$$n/sim.log; \
	  if [ $$status -ne 0 ]; then echo "log: $(RC_BUILD)/n$$n/sim.log"; exit 1; fi; \
	done
