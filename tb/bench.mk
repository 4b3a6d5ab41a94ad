BENCH_DIR     := build/bench
BENCH_SOURCES := $(SIM_MODELS) -Irtl -Itb $(RTL) tb/xse_tb.sv
BENCH_PERIOD  := +period_ns=8.333

# one entry per run, commas separate its plusargs
BENCH_RUNS := test=workload test=throughput test=partial test=idle test=stalls \
              test=stalls,seed=2 test=resets test=xfer_resets test=mbist test=ring \
              test=wide test=resize

comma := ,

.PHONY: bench bench-verilator bench-outcomes bench-misses bench-due bench-due-fails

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

# The due frame's premise beside every run (tests/outcomes/xse_due_probe.sv): a run passes
# with the probe's summary line and no error.
DUE_DIR := $(BENCH_DIR)/due

bench-due:
	@mkdir -p $(DUE_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  log=$(DUE_DIR)/$$run.log; \
	  $(SIM) $(SIM_FLAGS) --top xse_tb --top xse_due_probe $(BENCH_SOURCES) tests/outcomes/xse_due_probe.sv \
	    $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  summary=$$(grep -h '^DUE PROBE:' $$log); \
	  if [ -z "$$summary" ] || ! grep -q '^BENCH PASS' $$log || ! echo "$$summary" | grep -q ', 0 errors$$'; then \
	    echo "$$run: FAIL, see $$log"; failed=1; \
	  else \
	    echo "$$run: $${summary#DUE PROBE: }"; \
	  fi; \
	done; \
	exit $$failed

# the probe must fail on a transform that keeps its end record after a frame's last start
bench-due-fails:
	@rm -rf $(DUE_DIR)/fault && mkdir -p $(DUE_DIR)/fault && cp -r rtl $(DUE_DIR)/fault/
	@patch -s -d $(DUE_DIR)/fault -p1 < tests/outcomes/end_record_kept.patch
	@$(SIM) $(SIM_FLAGS) --top xse_tb --top xse_due_probe \
	  $(subst rtl/,$(DUE_DIR)/fault/rtl/,$(BENCH_SOURCES)) tests/outcomes/xse_due_probe.sv \
	  +test=throughput $(BENCH_PERIOD) > $(DUE_DIR)/fault/throughput.log 2>&1; \
	if grep -q 'due probe: cycle' $(DUE_DIR)/fault/throughput.log; then \
	  echo "bench-due-fails: the probe failed on the kept end record, $$(grep -c 'due probe: cycle' $(DUE_DIR)/fault/throughput.log) errors"; \
	else \
	  echo "bench-due-fails: the probe did not fail on the kept end record, see $(DUE_DIR)/fault/throughput.log"; exit 1; \
	fi

# Listed misses: each row names a run that must still fail with its message.
# A row that passes or fails otherwise stops the target, so the list stays current.
bench-misses:
	@mkdir -p $(BENCH_DIR)/misses
	@failed=0; \
	while IFS='|' read -r run expect reason; do \
	  case "$$run" in '#'*|'') continue;; esac; \
	  run=$$(echo $$run); expect=$$(echo "$$expect" | sed 's/^ *//; s/ *$$//'); \
	  args="+$$(echo $$run | sed 's/$(comma)/ +/g')"; \
	  log=$(BENCH_DIR)/misses/$$run.log; \
	  $(SIM) $(SIM_FLAGS) --top xse_tb $(BENCH_SOURCES) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|Error' $$log; then \
	    echo "$$run: passes, so its row in tb/misses must go"; failed=1; \
	  elif grep -qF "$$expect" $$log; then \
	    echo "$$run: still fails as listed ($$expect)"; \
	  else \
	    echo "$$run: fails otherwise than listed, see $$log"; failed=1; \
	  fi; \
	done < tb/misses; \
	exit $$failed
