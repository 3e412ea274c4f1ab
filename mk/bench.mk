BENCH_DIR := build/bench
BENCH_TOP := epv_tb
BENCH_THREADS ?= 4

BENCH_RTL := $(shell find rtl -name '*.sv' | sort)
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_OWN := tb/cells/ICGx1_ASAP7_75t_R.sv tb/epv_ref_pkg.sv tb/slot_line_memory.sv tb/epv_tb.sv
BENCH_ALL := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_OWN)

# packages are read first, since Verilator needs them before their users
BENCH_SOURCES := $(filter %_pkg.sv,$(BENCH_ALL)) $(filter-out %_pkg.sv,$(BENCH_ALL))

# run names as signoff prints them; each comma starts another plusarg
BENCH_RUNS := \
  test=workload \
  test=conflicts \
  test=misses,seed=3 \
  test=flush \
  test=flush_after_status \
  test=flush_malformed \
  test=backpressure,seed=1 \
  test=backpressure,seed=2 \
  test=regport \
  test=reset_traffic,seed=5,verilator+rand+reset+2 \
  test=reset_regport,seed=7,verilator+rand+reset+2 \
  test=entries \
  test=fills \
  test=writeback \
  test=tail_hold \
  test=lock_release,seed=4,watchdog_us=300 \
  test=reset_domains,seed=9,verilator+rand+reset+2 \
  test=reset_first_access,seed=6,verilator+rand+reset+2 \
  test=reset_minimum,start=both,seed=13,verilator+rand+reset+2 \
  test=reset_minimum,start=clk,seed=14,verilator+rand+reset+2 \
  test=reset_minimum,start=cfg,seed=15,verilator+rand+reset+2 \
  test=reset_handshake,reset=clk,seed=11,verilator+rand+reset+2 \
  test=reset_handshake,reset=cfg,seed=12,verilator+rand+reset+2 \
  test=reset_handshake,reset=both,seed=16,verilator+rand+reset+2

BENCH_PERIOD_NS ?= 1.0

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --output-split 4000 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

.PHONY: bench bench-build
bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench: bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,+' '-__').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if echo "$$last" | grep -q '^BENCH PASS$$' && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-50s %6.2f s\n' "$$run" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-50s %6.2f s  %s\n' "$$run" $$seconds "$$last"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the slot cache's own benches at its line port, where the top-level bench rarely meets a write-back
# while its beats leave
.PHONY: slot-unit
slot-unit:
	tests/slot/run.sh 3
	tests/slot/run_random.sh all 3
