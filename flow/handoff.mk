# Hand-off of the routed tile to chip integration: views of every level and of the monitor

HANDOFF = $(BUILD)/handoff
HANDOFF_TOP = cre
HANDOFF_MODES = func shift
MONITOR = droop_temp_monitor
PYTHON ?= python3

.PHONY: handoff handoff-check handoff-check-selftest

# The kit has one set of extraction rules, so the final stage writes the same
# parasitics for both corners, and TT takes those of the slow one.
spef_corner_ss = slow
spef_corner_tt = slow
spef_corner_ff = fast

# one layout session writing one view: $(1) script in flow/lib, $(2) its settings
define handoff_session
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff $(notdir $@)"
	@cd $(@D) && $(LAYOUT_ENVIRONMENT) $(2) $(LAYOUT_SCRIPT) $(abspath flow/lib/$(1).tcl) \
	  > $(abspath $(HANDOFF))/logs/$(notdir $@).log 2>&1 \
	  || { tail -30 $(abspath $(HANDOFF))/logs/$(notdir $@).log; exit 1; }
endef

# With HANDOFF_SDC_CONFIGS (LEVEL=CONFIG for each level), a level's SDC is
# written with the variables of the sign-off mode, which set the budgets that
# sign-off timed: the stages' own, such as a partition's output budget
# closed inside the signed-off one, stay out of the delivered files.
HANDOFF_SDC_CONFIGS ?=
sdc_config = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_SDC_CONFIGS)))

# views of one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)))

MONITOR_VIEWS = $(addprefix $(HANDOFF)/$(MONITOR)/,$(MONITOR).lef $(foreach corner,$(VIEW_CORNERS),$(MONITOR)_$(corner).lib))
HANDOFF_FILES = $(foreach block,$(BLOCKS),$(call handoff_files,$(block))) \
  $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds $(MONITOR_VIEWS)

handoff: $(HANDOFF_FILES) handoff-check

# $(1) level
define handoff_rules
$(HANDOFF)/$(1)/%: BLOCK = $(1)

# The Liberty files come from the same rule as the LEF, which is the target
# that make remakes, so the copies follow the LEF: following the Liberty file
# itself, a copy was left stale when the views were remade.
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/views/$(1)_$$*.lib $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1)_$$(spef_corner_$$*).spef $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final/$(1).odb $(SDC_$(1)) flow/lib/handoff_sdc.tcl flow/lib/setup.tcl \
  $(if $(BLACKBOXES_$(1)),$(VIEWS)) $(call sdc_config,$(1))
	$$(call handoff_session,handoff_sdc,HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_SPEF=$$(abspath $(BUILD)/$(1)/final/$(1)_$$(spef_corner_$$(word 2,$$(subst _, ,$$*))).spef) \
	  $(if $(call sdc_config,$(1)),HANDOFF_VARS="$$(shell $(PYTHON) scripts/signoff_mode_vars.py $(call sdc_config,$(1)) $$(word 1,$$(subst _, ,$$*)))"))
endef
$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))

# partitions: the abstract of their views and the final netlist
define partition_handoff_rules
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).v $$@
endef
$(foreach block,$(PARTITIONS),$(eval $(call partition_handoff_rules,$(block))))

# top: its own abstract, the whole hierarchy in one netlist, the merged GDS
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: $(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP).odb $(VIEWS) \
  flow/lib/handoff_abstract.tcl flow/lib/setup.tcl flow/$(HANDOFF_TOP)/setup.tcl
	$(call handoff_session,handoff_abstract,HANDOFF_LEF=$(abspath $@))

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final/$(block).odb)
	@mkdir -p $(@D)
	cat $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final/$(block).v) > $@

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: $(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP).odb $(MONITOR_LEF) \
  flow/lib/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "handoff $(notdir $@)"
	@klayout -zz -r flow/lib/handoff_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd gds=$(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP).gds -rd lef=$(MONITOR_LEF) -rd cell=$(MONITOR) \
	  -rd out=$@ > $(HANDOFF)/logs/$(notdir $@).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(notdir $@).log; exit 1; }

# monitor
# The generator writes its views beside itself, so a copy of it runs in the
# hand-off folder.
$(firstword $(MONITOR_VIEWS)): macros/monitor_views.py
	@mkdir -p $(@D)
	cp macros/monitor_views.py $(@D)/
	cd $(@D) && $(PYTHON) monitor_views.py
	rm $(@D)/monitor_views.py
$(wordlist 2,$(words $(MONITOR_VIEWS)),$(MONITOR_VIEWS)): $(firstword $(MONITOR_VIEWS))

# timing model against flat timing
# Both sides time the ports of the interfaces at SS and FF under the top's
# SDC, and the model must agree with flat timing within CHECK_TOLERANCE_PS on
# the worst pins of each interface. The boundary and wire sessions give the
# slack and the longest top connection at each partition port group for the
# budget table.
CHECK_TOLERANCE_PS = 6
CHECK_DIR = $(HANDOFF)/check
CHECK_PORTS = rx_* tx_* axi_* reg_in_* reg_node_id* reg_out_* reg_irq
CHECK_CORNER_ss = slow
CHECK_CORNER_ff = fast
CHECK_LIBERTY_slow = $(LAYOUT_LIBERTY_SLOW)
CHECK_LIBERTY_fast = $(LAYOUT_LIBERTY_FAST)
CHECK_MACRO_LIBERTY_slow = $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_cre))
CHECK_MACRO_LIBERTY_fast = $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_FAST_cre))
final_file = $(abspath $(BUILD)/$(1)/final/$(1)$(2))

# $(1) corner
check_environment = THREADS=$(THREADS) CORE_PERIOD=$(TIMING_PERIOD) CHECK_CORNER=$(1) CHECK_TOP=$(HANDOFF_TOP) \
  CHECK_LIBERTY="$(CHECK_LIBERTY_$(1))" CHECK_MACRO_LIBERTY="$(CHECK_MACRO_LIBERTY_$(1))" \
  CHECK_SDC=$(abspath $(SDC_$(HANDOFF_TOP))) CHECK_PORTS="$(CHECK_PORTS)" \
  CHECK_NETLISTS="$(foreach block,$(BLOCKS),$(call final_file,$(block),.v))" \
  CHECK_SPEF="- $(call final_file,$(HANDOFF_TOP),_$(1).spef) u_link $(call final_file,cre_link,_$(1).spef) \
    $(foreach lane,0 1 2 3,u_lane$(lane) $(call final_file,cre_lane,_$(1).spef))"

# $(1) side, $(2) corner, $(3) output, $(4) more settings
define check_session
	@cd $(CHECK_DIR) && $(call check_environment,$(2)) CHECK_SIDE=$(1) CHECK_OUT=$(abspath $(3)) $(4) \
	  $(LAYOUT_SCRIPT) $(abspath scripts/check_timing_model.tcl) > $(abspath $(3)).log 2>&1 \
	  || { tail -20 $(abspath $(3)).log; echo "timing model check: FAIL, the $(1) session at $(2) stopped"; exit 1; }
endef

# $(1) view corner
define check_corner
	$(PYTHON) scripts/check_timing_model.py wrapper $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(1).lib \
	  $(HANDOFF_TOP) $(HANDOFF_TOP)_model $(CHECK_DIR)/wrapper_$(1).v
	$(call check_session,flat,$(CHECK_CORNER_$(1)),$(CHECK_DIR)/flat_$(1).txt)
	$(call check_session,model,$(CHECK_CORNER_$(1)),$(CHECK_DIR)/model_$(1).txt,\
	  CHECK_MODEL=$(abspath $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(1).lib) CHECK_WRAPPER=$(abspath $(CHECK_DIR)/wrapper_$(1).v))
	$(call check_session,boundary,$(CHECK_CORNER_$(1)),$(CHECK_DIR)/boundary_$(1).txt)
	@$(PYTHON) scripts/check_timing_model.py compare --flat $(CHECK_DIR)/flat_$(1).txt \
	  --model $(CHECK_DIR)/model_$(1).txt --corner $(1) --tolerance $(CHECK_TOLERANCE_PS) \
	  --report $(HANDOFF)/timing_model_$(1).txt > $(CHECK_DIR)/compare_$(1).log 2>&1; \
	  tail -1 $(CHECK_DIR)/compare_$(1).log
endef

# The delivered SDCs must carry the budgets that sign-off timed: with
# HANDOFF_SDC_CONFIGS, every port delay of every mode and corner is compared
# with the level's sign-off configuration.
check_sdc_budgets = @$(PYTHON) scripts/check_sdc_budgets.py --sdc-dir $(HANDOFF) \
  $(foreach config,$(HANDOFF_SDC_CONFIGS),--level $(config)) > $(HANDOFF)/sdc_budgets.txt 2>&1; \
  status=$$?; tail -1 $(HANDOFF)/sdc_budgets.txt; \
  [ $$status -eq 0 ] || { head -20 $(HANDOFF)/sdc_budgets.txt; echo "handoff-check: FAIL, see $(HANDOFF)/sdc_budgets.txt"; exit 1; }
HANDOFF_SDC_FILES = $(foreach block,$(BLOCKS),$(foreach corner,$(VIEW_CORNERS),\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(block)/$(block)_$(mode)_$(corner).sdc)))

# Both corners are compared before the result counts, and a report that is
# missing counts as a failure.
handoff-check: $(foreach corner,ss ff,$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final/$(block).odb) $(if $(HANDOFF_SDC_CONFIGS),$(HANDOFF_SDC_FILES))
	@rm -rf $(CHECK_DIR) $(HANDOFF)/timing_model_*.txt $(HANDOFF)/sdc_budgets.txt; mkdir -p $(CHECK_DIR)
	$(if $(HANDOFF_SDC_CONFIGS),$(check_sdc_budgets))
	$(call check_corner,ss)
	$(call check_corner,ff)
	$(call check_session,wires,slow,$(CHECK_DIR)/wires.txt,CHECK_DB=$(call final_file,$(HANDOFF_TOP),.odb))
	$(PYTHON) scripts/check_timing_model.py budgets --slow $(CHECK_DIR)/boundary_ss.txt \
	  --fast $(CHECK_DIR)/boundary_ff.txt --wires $(CHECK_DIR)/wires.txt \
	  --run "build of commit $$(git describe --always --dirty)" --out $(HANDOFF)/partition_budgets.rst $(HANDOFF_BUDGET_ARGS)
	@status=0; for corner in ss ff; do \
	  grep -q "^timing model check $$corner: PASS" $(HANDOFF)/timing_model_$$corner.txt 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL, see $(HANDOFF)/timing_model_ss.txt and _ff.txt"; exit 1; fi; \
	echo "handoff-check: PASS"

# The check on a small case: its own model passes, and a copy of it whose
# setup arc on rx_valid was raised by 30 ps fails.
CHECK_CASE = tests/cases/timing_model_tile
CHECK_CASE_DIR = $(BUILD)/checks/timing_model
case_environment = THREADS=$(THREADS) CHECK_CORNER=slow CHECK_TOP=cre_tile CHECK_LIBERTY="$(LAYOUT_LIBERTY_SLOW)" \
  CHECK_MACRO_LIBERTY= CHECK_SDC=$(abspath $(CHECK_CASE).sdc) CHECK_NETLISTS=$(abspath $(CHECK_CASE).v) \
  CHECK_SPEF= CHECK_PORTS="rx_* tx_*"

# $(1) side, $(2) output, $(3) model, $(4) its wrapper
define case_session
	@cd $(CHECK_CASE_DIR) && $(case_environment) CHECK_SIDE=$(1) CHECK_OUT=$(abspath $(2)) \
	  $(if $(3),CHECK_MODEL=$(abspath $(3)) CHECK_WRAPPER=$(abspath $(4))) \
	  $(LAYOUT_SCRIPT) $(abspath scripts/check_timing_model.tcl) > $(abspath $(2)).log 2>&1 \
	  || { tail -20 $(abspath $(2)).log; echo "SELFTEST FAIL: the $(1) session stopped"; exit 1; }
endef

# $(1) case, $(2) its model
define case_model
	@$(PYTHON) scripts/check_timing_model.py wrapper $(2) cre_tile cre_tile_model $(CHECK_CASE_DIR)/$(1).v
	$(call case_session,model,$(CHECK_CASE_DIR)/model_$(1).txt,$(2),$(CHECK_CASE_DIR)/$(1).v)
endef

# $(1) case
case_compare = $(PYTHON) scripts/check_timing_model.py compare --flat $(CHECK_CASE_DIR)/flat.txt \
  --model $(CHECK_CASE_DIR)/model_$(1).txt --corner ss --tolerance $(CHECK_TOLERANCE_PS) \
  --report $(CHECK_CASE_DIR)/$(1).txt

handoff-check-selftest:
	@rm -rf $(CHECK_CASE_DIR); mkdir -p $(CHECK_CASE_DIR)
	$(call case_session,write,$(CHECK_CASE_DIR)/cre_tile_ss.lib)
	$(call case_session,flat,$(CHECK_CASE_DIR)/flat.txt)
	$(call case_model,good,$(CHECK_CASE_DIR)/cre_tile_ss.lib)
	$(call case_model,bad,$(CHECK_CASE)_doctored.lib)
	@echo "== good case: timing model of cre_tile"
	@$(call case_compare,good) || { echo "SELFTEST FAIL: good case failed"; exit 1; }
	@echo "== bad case: setup arc of rx_valid raised by 30 ps"
	@if $(call case_compare,bad); then echo "SELFTEST FAIL: bad case passed"; exit 1; fi
	@grep -q "^FAIL rx_valid setup" $(CHECK_CASE_DIR)/bad.txt \
	  || { echo "SELFTEST FAIL: bad case did not report rx_valid setup"; exit 1; }
	@echo "expected failure seen"
	@echo "handoff-check-selftest: PASS"
