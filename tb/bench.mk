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

comma := ,

# The release with the mends runs two more tests, a link lost as a group
# retires and AXI_ID rewritten with bursts open, each after one of the
# twelve, since sign-off allows twelve runs. Release 2.1's RTL fails both.
BENCH_RUNS_MENDED := $(subst test=linkloss,test=linkloss$(comma)then=retire_loss,$(subst test=errors,test=errors$(comma)then=axi_id,$(BENCH_RUNS)))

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

# The team simulator runs the same list four-state on the RTL in
# BENCH_SIM4_RTL, which is release 1.1's patched copy of rtl/ unless set
# (BENCH_SIM4_RTL=rtl runs release 1.0). Its command comes from the tools'
# make include, as $(call SIM4_BENCH,FILE_LIST,PLUSARGS,TOP,SEED).
BENCH_SIM4_RTL ?= $(ECO_RTL)
BENCH_SIM4_DIR ?= build/bench4
BENCH_SIM4_LOGS ?= $(BENCH_SIM4_DIR)/$(if $(filter rtl rtl/,$(BENCH_SIM4_RTL)),r1.0,$(notdir $(patsubst %/rtl,%,$(BENCH_SIM4_RTL))))
bench_sim4_sources = $(patsubst rtl/%,$(1)/%,$(BENCH_SOURCES))

# $(call bench_sim4_list,RTL_DIR,LOG_DIR) writes the file list of the runs
define bench_sim4_list
	@test -n '$(SIM4_BENCH)' || { echo "$@: FAIL, no SIM4_BENCH command set"; exit 1; }
	@for file in $(call bench_sim4_sources,$(1)); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(2) && rm -f $(2)/*.log
	@printf '%s\n' +incdir+tb $(call bench_sim4_sources,$(1)) > $(2)/bench.f
endef

.PHONY: bench-sim4 bench-sim4-base

bench-sim4: $(if $(filter rtl rtl/,$(BENCH_SIM4_RTL)),,eco-rtl)
	$(call bench_sim4_list,$(BENCH_SIM4_RTL),$(BENCH_SIM4_LOGS))
	$(call bench_loop,$(call SIM4_BENCH,$(BENCH_SIM4_LOGS)/bench.f,,cre_tb,$(SEED)),$(BENCH_SIM4_LOGS))

# Release 1.0 must fail in four-state exactly the runs with STORE or STORE_PUT
# steps, and pass the rest. In those runs a pass element reads its other
# operand from a staging slot that was never written, the slot's unknown
# exponent sets the align shift, and the passed data is unknown at tx_data and
# in the stores. The loop's verdict is ignored here, and each run is judged
# from its log. A failing run counts only when the bench ends it with its
# error count and unknown bits were seen in a flit at tx or in a store to
# memory, so a run that could not start or that broke off fails this target.
# With BENCH_SIM4_BASE_RTL=build/r1.1/rtl the target must fail.
BENCH_SIM4_BASE_RTL ?= rtl
BENCH_SIM4_BASE_LOGS ?= $(BENCH_SIM4_DIR)/r1.0
BENCH_SIM4_BASE_FAILS := test=steps,seed=1 test=ring test=errors test=random,seed=1 test=random,seed=2

bench-sim4-base:
	$(call bench_sim4_list,$(BENCH_SIM4_BASE_RTL),$(BENCH_SIM4_BASE_LOGS))
	@echo "release 1.0, four-state, $(words $(BENCH_SIM4_BASE_FAILS)) runs must fail"
	$(call bench_loop,$(call SIM4_BENCH,$(BENCH_SIM4_BASE_LOGS)/bench.f,,cre_tb,$(SEED)),$(BENCH_SIM4_BASE_LOGS)) || true
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_SIM4_BASE_LOGS)/$$(echo $$run | tr ',=' '_-').log; \
	  if [ ! -f $$log ]; then echo "$$run: FAIL, no log"; status=1; continue; fi; \
	  last=$$(grep -v -e '^- ' -e '^[a-z]*: ' $$log | tail -n 1); \
	  case " $(BENCH_SIM4_BASE_FAILS) " in \
	    *" $$run "*) \
	      if echo "$$last" | grep -q '^BENCH FAIL [0-9]* errors in test ' \
	        && grep -q -E ': [0-9a-fA-F]*[xXzZ][0-9a-fA-FxXzZ]* want |^ *seen [0-9a-fA-FxXzZ]*[xXzZ]' $$log; then \
	        echo "$$run: fails as it must, $$(echo $$last | cut -c12-)"; \
	      else \
	        echo "$$run: FAIL, the run must end in the bench's error count with unknown data seen"; status=1; \
	      fi ;; \
	    *) \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "$$run: passes as it must"; \
	      else \
	        echo "$$run: FAIL, the run must pass"; status=1; \
	      fi ;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS, release 1.0 fails the runs with STORE or STORE_PUT steps and passes the others"; \
	else echo "$@: FAIL"; fi; \
	exit $$status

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

