# Scan shift through every chain of a level's placed or routed netlist

PYTHON ?= python3
BUILD ?= build
STAGE ?= place
OPENROAD ?= openroad
VERILATOR ?= verilator
THREADS ?= 4
SCAN_DIR ?= $(BUILD)/scan
SCAN_SEED ?= 1
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_LEF = $(PLATFORM_DIR)/lef

.PHONY: scan-shift scan-shift-selftest

# models and partitions of each level
SCAN_MODELS_cre_lane = macros/fakeram_256x64.v
SCAN_MODELS_cre_link = macros/fakeram7_64x256.v macros/fakeram7_128x64.v
SCAN_MODELS_cre = $(SCAN_MODELS_cre_lane) $(SCAN_MODELS_cre_link) \
  macros/cre_monitor_stim_pkg.sv macros/droop_temp_monitor.sv
SCAN_PARTITIONS_cre = cre_lane cre_link

# The flow's netlist of the stage, or one written here from its DEF where the
# stage wrote none.
scan_netlist = $(or $(wildcard $(BUILD)/$(1)/$(STAGE)/$(1).v),$(SCAN_DIR)/$(1)/$(STAGE)/$(1).v)
SCAN_LEFS = $(SCAN_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SCAN_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SCAN_KIT_LEF)/fakeram_256x64.lef $(SCAN_KIT_LEF)/fakeram7_64x256.lef $(SCAN_KIT_LEF)/fakeram7_128x64.lef \
  macros/droop_temp_monitor.lef \
  $(foreach block,$(SCAN_PARTITIONS_cre),$(firstword $(wildcard $(BUILD)/$(block)/views/$(block).lef \
    $(BUILD)/$(block)/abstract/$(block).lef)))

$(SCAN_DIR)/%.v: $(BUILD)/%.def
	@mkdir -p $(@D)
	@echo "netlist of $<"
	@SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$< SCAN_NETLIST=$@ \
	  $(OPENROAD) -no_init -exit scripts/scan_shift_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# The simulation of the whole tile is one large compile. Its symbol table
# alone takes 29 GB in one compiler process. In the simulator's default
# pieces, as many as compiler processes, large pieces compiled beside it, and
# two of them had to wait for it to stay within this machine kind's 47 GB.
# scripts/scan_shift.py therefore compiles the symbol table first and alone,
# and the top's other code in 64 pieces, THREADS at a time after it (those
# sampled in a run here took under 1 GB each); make signoff runs its own
# checks one after another (ci.mk).
# The log gives the build's time and its largest process.
SCAN_OUTPUT_GROUPS_cre = 64

# $(1) netlist, $(2) top module, $(3) models, $(4) work folder, $(5) partitions as MODULE=NETLIST
scan_shift = $(PYTHON) scripts/scan_shift.py $(1) --top $(2) --work $(4) \
  $(foreach model,$(3),--model $(model)) $(foreach item,$(5),--partition $(item)) \
  --kit-models $(SCAN_KIT_MODELS) --verilator $(VERILATOR) --threads $(THREADS) --seed $(SCAN_SEED) \
  --build-jobs $(THREADS) $(if $(SCAN_OUTPUT_GROUPS_$(2)),--output-groups $(SCAN_OUTPUT_GROUPS_$(2)))

SCAN_NETLISTS = $(foreach block,$(BLOCK) $(SCAN_PARTITIONS_$(BLOCK)),$(call scan_netlist,$(block)))

scan-shift: $(SCAN_NETLISTS)
	@mkdir -p $(SCAN_DIR)/$(BLOCK)/$(STAGE)
	@$(call scan_shift,$(call scan_netlist,$(BLOCK)),$(BLOCK),$(SCAN_MODELS_$(BLOCK)),$(SCAN_DIR)/$(BLOCK)/$(STAGE),\
	  $(foreach block,$(SCAN_PARTITIONS_$(BLOCK)),$(block)=$(call scan_netlist,$(block)))) \
	  > $(SCAN_DIR)/$(BLOCK)/$(STAGE)/scan_shift.log 2>&1; status=$$?; \
	  cat $(SCAN_DIR)/$(BLOCK)/$(STAGE)/scan_shift.log; exit $$status

# self-test
SCAN_CASES = tests/cases
SCAN_SELFTEST_DIR = $(SCAN_DIR)/selftest
scan_case = $(call scan_shift,$(SCAN_CASES)/scan_$(1).v,scan_case,,$(SCAN_SELFTEST_DIR)/$(1))

# $(1) case, $(2) patterns that its report must hold
define scan_expect_fail
	@echo "== bad case: scan_$(1)"
	@$(call scan_case,$(1)) > $(SCAN_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; cat $(SCAN_SELFTEST_DIR)/$(1).log; \
	  test $$status -ne 0 || { echo "SELFTEST FAIL: scan_$(1) passed"; exit 1; }; \
	  for pattern in $(2); do \
	    grep -Eq "$$pattern" $(SCAN_SELFTEST_DIR)/$(1).log || { echo "SELFTEST FAIL: scan_$(1) did not report '$$pattern'"; exit 1; }; \
	  done; echo "expected failure seen"
endef

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@echo "== good case: scan_good"
	@$(call scan_case,good) > $(SCAN_SELFTEST_DIR)/good.log 2>&1; status=$$?; cat $(SCAN_SELFTEST_DIR)/good.log; \
	  test $$status -eq 0 || { echo "SELFTEST FAIL: scan_good failed"; exit 1; }
	$(call scan_expect_fail,bad_order,'chain 0: broken after flop1' 'scan-shift scan_case: FAIL')
	$(call scan_expect_fail,bad_enable,'chain 1 length 3 invert 1: .* FAIL' 'scan-shift scan_case: FAIL')
	$(call scan_expect_fail,missing,'cannot read' 'scan-shift scan_case: FAIL')
	@echo "== good case: scan_spare"
	@$(call scan_case,spare) > $(SCAN_SELFTEST_DIR)/spare.log 2>&1; status=$$?; cat $(SCAN_SELFTEST_DIR)/spare.log; \
	  test $$status -eq 0 || { echo "SELFTEST FAIL: scan_spare failed"; exit 1; }
	$(call scan_expect_fail,tied_clock,'1 scan flops on no chain. such as stray_flop' 'scan-shift scan_case: FAIL')
	@echo "scan-shift-selftest: PASS"
