# Testbench build and runs in Verilator

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
PERIOD_NS ?= 0.714
SEED ?= 1

# packages first, in the order they import each other
BENCH_PACKAGES := rtl/cre_pkg.sv macros/cre_monitor_stim_pkg.sv tb/cre_ref_pkg.sv
BENCH_DESIGN := $(filter-out $(BENCH_PACKAGES),$(wildcard rtl/*.sv) $(wildcard macros/*.sv) $(wildcard macros/*.v))
BENCH_SOURCES := $(BENCH_PACKAGES) $(BENCH_DESIGN) tb/cre_kit_cells.sv tb/cre_axi_memory.sv tb/cre_tb.sv
BENCH_BINARY := $(BENCH_DIR)/Vcre_tb

# one line per run, as the sign-off configuration lists them
BENCH_RUNS := \
  test=workload \
  test=steps,seed=1 \
  test=ring \
  test=latency \
  test=errors \
  test=linkloss \
  test=reset_traffic \
  test=reset_minimum \
  test=reset_sweep \
  test=registers \
  test=random,seed=1 \
  test=random,seed=2

VERILATOR ?= verilator
BENCH_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module cre_tb -Itb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS)

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/cre_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o ../Vcre_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Runs start from random flop and memory contents, as the gate-level runs do.
# Verilator's own closing lines start with a dash and are not the run's.
bench: $(BENCH_BINARY)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ',=' '_-').log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$result $$(echo "$$t1 - $$t0" | bc) "$$(grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | awk '!seen[$$0]++' | tr '\n' ' ')"; \
	done; \
	printf 'run time %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# one run, named as in BENCH_RUNS or by its test alone
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) +$(subst $(comma), +,$(RUN)) $(if $(findstring seed,$(RUN)),,+seed=$(SEED)) +period_ns=$(PERIOD_NS)

comma := ,
