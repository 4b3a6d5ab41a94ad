BENCH_DIR     := build/bench
BENCH_SOURCES := $(SIM_MODELS) -Irtl -Itb $(RTL) tb/xse_tb.sv
BENCH_PERIOD  := +period_ns=8.333

# one entry per run, commas separate its plusargs
BENCH_RUNS := test=workload test=throughput test=partial test=idle test=stalls \
              test=stalls,seed=2 test=resets test=xfer_resets test=mbist test=ring \
              test=wide test=resize

comma := ,

.PHONY: bench bench-verilator bench-outcomes

bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  if $(SIM) $(SIM_FLAGS) --top xse_tb $(BENCH_SOURCES) $$args $(BENCH_PERIOD) \
	       > $(BENCH_DIR)/$$run.log 2>&1 \
	     && grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL, see $(BENCH_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-verilator:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module xse_tb \
	  --Mdir $(BENCH_DIR)/obj -o xse_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  if $(BENCH_DIR)/obj/xse_tb $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1 \
	     && grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL, see $(BENCH_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# every run with the production start probe beside the bench, logs in build/outcomes
OUTCOME_DIR := build/outcomes

bench-outcomes:
	@mkdir -p $(OUTCOME_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --Mdir $(OUTCOME_DIR)/obj -o xse_tb $(BENCH_SOURCES) tests/outcomes/xse_outcome_probe.sv \
	  > $(OUTCOME_DIR)/build.log 2>&1
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  $(OUTCOME_DIR)/obj/xse_tb $$args $(BENCH_PERIOD) > $(OUTCOME_DIR)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -h 'PROBE SUMMARY' $(OUTCOME_DIR)/$$run.log | cut -d' ' -f3-)"; \
	  if ! grep -q '^BENCH PASS' $(OUTCOME_DIR)/$$run.log || ! grep -q 'PROBE SUMMARY.* wrong 0 ' $(OUTCOME_DIR)/$$run.log \
	     || grep -q 'WRONG\|PROBE mismatch' $(OUTCOME_DIR)/$$run.log; then \
	    echo "$$run: FAIL, see $(OUTCOME_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
