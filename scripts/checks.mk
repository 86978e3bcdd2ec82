# Own checks of the floorplan targets, SLVT share and four-state reset

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1
BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF ?= $(PLATFORM_DIR)/lef
TECH_LEF ?= $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MONITOR_LEF ?= macros/droop_temp_monitor.lef
MACRO_LEFS_cre_lane ?= $(KIT_LEF)/fakeram_256x64.lef
MACRO_LEFS_cre_link ?= $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef
CHECK_PARTITIONS ?= cre_lane cre_link
CHECK_BLOCKS ?= $(CHECK_PARTITIONS) cre

.PHONY: top-fill check-floorplan check-floorplan-all check-slvt check-xprop checks-selftest

# floorplan
# STAGE=place judges a placed DEF and reports the wire items as not checked.
# STAGE=final judges the routed DEF, wires included.
STAGE ?= place
CHECK_MODE = $(if $(filter final,$(STAGE)),final,placed)
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cre_lane) $(MACRO_LEFS_cre_link) $(MONITOR_LEF) \
  $(foreach block,$(CHECK_PARTITIONS),$(BUILD)/$(block)/views/$(block).lef)
check_floorplan = $(PYTHON) scripts/check_floorplan.py $(1) $(BUILD)/$(1)/$(STAGE)/$(1).def \
  --mode $(CHECK_MODE) --settings flow/$(1)/setup.tcl $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
  $(if $(filter cre,$(1)),$(foreach block,$(CHECK_PARTITIONS),--partition $(block)=$(BUILD)/$(block)/$(STAGE)/$(block).def))

check-floorplan:
	$(call check_floorplan,$(BLOCK))

# A level that fails stays a failure unless signoff/pending lists it under
# floorplan-BLOCK with its figure.
# Fill of the top's own rows in the south strip and the centre column, which
# bounds how far a later outline could shrink.
top-fill:
	$(PYTHON) scripts/top_fill.py $(BUILD)/cre/$(STAGE)/cre.def $(foreach lef,$(CHECK_LEFS),--lef $(lef))

check-floorplan-all:
	@failed=0; $(foreach block,$(CHECK_BLOCKS),$(call check_floorplan,$(block)) || \
	  if grep -q "^floorplan-$(block) " signoff/pending; then echo "floorplan of $(block): FAIL, a miss listed in signoff/pending"; \
	  else failed=1; fi;) exit $$failed

# SLVT share, over the four lanes, the link and the top
SLVT_FILES ?= $(BUILD)/cre_lane/$(STAGE)/cre_lane.def*4 $(BUILD)/cre_link/$(STAGE)/cre_link.def \
  $(BUILD)/cre/$(STAGE)/cre.def

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SLVT_FILES)

# four-state reset
# The simulator's command line comes from the tools' make include, as
# $(call SIM4,FILE_LIST,HARNESS,TOP).
XPROP_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_RTL ?= rtl
XPROP_PACKAGES = $(XPROP_RTL)/cre_pkg.sv macros/cre_monitor_stim_pkg.sv
XPROP_SOURCES = $(XPROP_PACKAGES) \
  $(filter-out $(XPROP_PACKAGES),$(sort $(wildcard $(XPROP_RTL)/*.sv) $(wildcard macros/*.sv) $(wildcard macros/*.v))) \
  $(XPROP_KIT_MODELS)

# $(1) sources, $(2) name of the run
xprop_run = test -n '$(SIM4)' || { echo "FAIL xprop: no SIM4 command set"; exit 1; }; \
  mkdir -p $(CHECKS_DIR); printf '%s\n' $(1) > $(CHECKS_DIR)/$(2).f; \
  $(call SIM4,$(CHECKS_DIR)/$(2).f,scripts/xprop_tb.sv,xprop_tb) > $(CHECKS_DIR)/$(2).log 2>&1; \
  status=$$?; grep -E "xprop:" $(CHECKS_DIR)/$(2).log | head -30; \
  test $$status -eq 0 && grep -q "^xprop: PASS" $(CHECKS_DIR)/$(2).log

check-xprop:
	@$(call xprop_run,$(XPROP_SOURCES),xprop)

# self-test
# Each check passes its good case and fails its bad one with the items
# that the bad case was edited to break.
CASES = tests/cases
CASE_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_cre_lane) $(MONITOR_LEF) \
  $(CASES)/floorplan_partitions.lef,--lef $(lef))
case_lane = $(PYTHON) scripts/check_floorplan.py cre_lane $(CASES)/floorplan_lane_$(1).def --mode placed \
  $(CASE_LEFS) --settings $(CASES)/floorplan_settings_$(1).tcl
case_lane_sparse = $(PYTHON) scripts/check_floorplan.py cre_lane $(CASES)/floorplan_lane_sparse.def --mode placed \
  $(CASE_LEFS) --settings $(CASES)/floorplan_settings_good.tcl
case_top = $(PYTHON) scripts/check_floorplan.py cre $(CASES)/floorplan_top_$(1).def --mode $(2) \
  $(CASE_LEFS) --partition cre_lane=$(CASES)/floorplan_lane_$(1).def
case_sdc = $(PYTHON) scripts/check_sdc_budgets.py --level tile=$(CASES)/sdc_budgets/tile.toml \
  --sdc-dir $(CASES)/sdc_budgets/$(1) --modes func --corners $(2)
SELFTEST_LOG = $(CHECKS_DIR)/selftest.log

# $(1) name, $(2) command
define expect_pass
	@echo "== good case: $(1)"
	@( $(2) ) > $(SELFTEST_LOG) 2>&1; status=$$?; cat $(SELFTEST_LOG); \
	  test $$status -eq 0 || { echo "SELFTEST FAIL: good case $(1) failed"; exit 1; }
endef

# $(1) name, $(2) command, $(3) patterns that must be in its report
define expect_fail
	@echo "== bad case: $(1)"
	@( $(2) ) > $(SELFTEST_LOG) 2>&1; status=$$?; cat $(SELFTEST_LOG); \
	  test $$status -ne 0 || { echo "SELFTEST FAIL: bad case $(1) passed"; exit 1; }; \
	  for pattern in $(3); do \
	    grep -Eq "$$pattern" $(SELFTEST_LOG) || { echo "SELFTEST FAIL: $(1) did not report '$$pattern'"; exit 1; }; \
	  done; echo "expected failure seen"
endef

checks-selftest:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_pass,lane placed,$(call case_lane,good))
	$(call expect_fail,lane placed,$(call case_lane,bad),\
	  'FAIL +utilization' 'FAIL +SRAM.orientation' 'FAIL +pin.sides' 'FAIL +pin.layers' 'FAIL +layer.setting')
	$(call expect_fail,lane below its target,$(call case_lane_sparse),'FAIL +utilization')
	$(call expect_pass,top placed,$(call case_top,good,placed))
	$(call expect_fail,top placed,$(call case_top,bad,placed),\
	  'FAIL +channels' 'FAIL +monitor.distance' 'FAIL +monitor.keep-out' 'FAIL +monitor.blockage' \
	  'FAIL +M7.track.grid' 'FAIL +pin.sides' 'NOT CHECKED +wires.over.monitor')
	$(call expect_pass,top final,$(call case_top,good,final))
	$(call expect_fail,top final,$(call case_top,bad,final),'FAIL +wires.over.monitor' 'FAIL +M7.wires')
	$(call expect_fail,missing DEF,$(PYTHON) scripts/check_floorplan.py cre_lane $(CASES)/no_such.def \
	  --mode placed $(CASE_LEFS),'FAIL +cannot.run')
	$(call expect_pass,slvt,$(PYTHON) scripts/check_slvt.py $(CASES)/slvt_good.v)
	$(call expect_fail,slvt,$(PYTHON) scripts/check_slvt.py $(CASES)/slvt_bad.v,'FAIL slvt')
	$(call expect_pass,xprop reset flop,$(call xprop_run,rtl/cre_pkg.sv $(CASES)/xprop_reset_cre.sv,xprop_reset))
	$(call expect_fail,xprop unreset flop,$(call xprop_run,rtl/cre_pkg.sv $(CASES)/xprop_unreset_cre.sv,xprop_unreset),\
	  'rx_credit unknown')
	$(call expect_pass,hand-off SDC budgets,$(call case_sdc,good,ss ff))
	$(call expect_fail,hand-off SDC with repair margins,$(call case_sdc,bad,ss ff),\
	  'axi_awvalid -max 315 ps. budget 270 ps' 'axi_rdata.0. -min -20 ps' 'differs between corners')
	$(call expect_fail,hand-off SDC missing,$(call case_sdc,good,ss tt),'tile func tt: .*No such file')
	@echo "checks-selftest: PASS"
