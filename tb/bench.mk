# Testbench build and runs in Verilator and in the team simulator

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

.PHONY: bench bench-build bench-run bench-sim bench-cases

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/cre_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o ../Vcre_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# $(call bench_loop,COMMAND,LOG_DIR) runs every run with COMMAND followed by
# the run's plusargs. A run passes when the last line of its own is
# BENCH PASS and no line says BENCH FAIL. The simulators' own closing lines
# start with a dash or with their name and a colon, and are not the run's.
define bench_loop
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	  log=$(2)/$$(echo $$run | tr ',=' '_-').log; \
	  t0=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if [ "$$(grep -v -e '^- ' -e '^[a-z]*: ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$result $$(echo "$$t1 - $$t0" | bc) "$$(grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | awk '!seen[$$0]++' | tr '\n' ' ')"; \
	done; \
	printf 'run time %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Runs start from random flop and memory contents, as the gate-level runs do.
bench: $(BENCH_BINARY)
	$(call bench_loop,$(BENCH_BINARY) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED),$(BENCH_DIR))

# one run, named as in BENCH_RUNS or by its test alone
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) +$(subst $(comma), +,$(RUN)) $(if $(findstring seed,$(RUN)),,+seed=$(SEED)) +period_ns=$(PERIOD_NS)

# The team simulator runs the same list two-state, from a random start of the
# design. Its command comes from the tools' make include, as
# $(call SIM2,FILE_LIST,PLUSARGS,TOP,RANDOM_MODULE,SEED).
BENCH_SIM_DIR ?= $(BENCH_DIR)/sim

bench-sim:
	@test -n '$(SIM2)' || { echo "bench-sim: FAIL, no SIM2 command set"; exit 1; }
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) > $(BENCH_SIM_DIR)/bench.f
	$(call bench_loop,$(call SIM2,$(BENCH_SIM_DIR)/bench.f,,cre_tb,cre,$(SEED)),$(BENCH_SIM_DIR))

# Bad designs that the bench must fail: each patch in tests/cases breaks one
# rule in a copy of rtl/, and the run named after it must end in BENCH FAIL.
# A patch that no longer applies fails the target as well.
BENCH_CASES_DIR ?= $(BENCH_DIR)/cases
BENCH_CASE_PATCHES := $(wildcard tests/cases/bench_*.patch)

bench-cases:
	@test -n '$(BENCH_CASE_PATCHES)' || { echo "bench-cases: FAIL, no cases"; exit 1; }
	@status=0; for patch in $(BENCH_CASE_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(BENCH_CASES_DIR)/$$name; \
	  run=$$(sed -n 's/^run: //p' $$patch); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -d $$dir -p1 < $$patch; then echo "$$name: FAIL, the patch does not apply"; status=1; continue; fi; \
	  sources=$$(echo $(BENCH_SOURCES) | sed "s|rtl/|$$dir/rtl/|g"); \
	  $(VERILATOR) $(BENCH_FLAGS) --Mdir $$dir/obj -o ../Vcre_tb $$sources > $$dir/build.log 2>&1 \
	    || { echo "$$name: FAIL, no build"; status=1; continue; }; \
	  $$dir/Vcre_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SEED) $$run +period_ns=$(PERIOD_NS) > $$dir/run.log 2>&1; \
	  if grep -q "BENCH FAIL" $$dir/run.log; then \
	    echo "$$name: caught, $$(grep -m1 'BENCH FAIL' $$dir/run.log | cut -c1-160)"; \
	  else \
	    echo "$$name: FAIL, the bench passed the bad design"; status=1; \
	  fi; \
	done; \
	exit $$status

comma := ,
