# Release 2.0: the 1.50 GHz speed grade of release 1.1's function
#
# The grade builds every level afresh in a tree of its own, from release
# 1.1's RTL tree, at a core_clk period of 666 ps. It keeps the base build's
# outline and pins, and places release 1.2's spare plan with the logic.
# The rules at the end run make with GRADE=1500 and BUILD set to that tree,
# which selects the settings below.

GRADE_BUILD = $(BUILD)/r2.0
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1500 BASE_BUILD=$(BUILD)

# Release 2.1 (GRADE=lp, flow/power.mk) is the same grade with clock gates
# in its RTL, and takes every setting below.
ifneq ($(filter 1500 lp,$(GRADE)),)
DESIGN_SUFFIX = _$(GRADE)
export GRADE
export CORE_PERIOD = 666
export LOGIC_SPARE_PLAN = $(abspath eco/1.2/spares.tcl)

# Port budgets of the partitions at 666 ps, in ps outside the partition,
# and the shortest outside input path that flat timing shows
# (doc/grade_1500.rst)
GRADE_INPUT_BUDGET_cre_lane = 400
# Release 2.1's lanes take their clock later in the tile, so their outputs
# are closed 20 ps inside the budget that sign-off holds them to.
GRADE_OUTPUT_BUDGET_cre_lane = $(if $(filter lp,$(GRADE)),420,400)
GRADE_INPUT_MINIMUM_cre_lane = 25
GRADE_INPUT_BUDGET_cre_link = 400
GRADE_OUTPUT_BUDGET_cre_link = 400
GRADE_INPUT_MINIMUM_cre_link = 25
GRADE_RING_INPUT_BUDGET = 400
GRADE_RING_OUTPUT_BUDGET = 435
$(BUILD)/cre_link/%: export RING_INPUT_BUDGET = $(GRADE_RING_INPUT_BUDGET)
$(BUILD)/cre_link/%: export RING_OUTPUT_BUDGET = $(GRADE_RING_OUTPUT_BUDGET)
$(foreach block,cre_lane cre_link,\
  $(eval $(BUILD)/$(block)/%: export INPUT_BUDGET = $(GRADE_INPUT_BUDGET_$(block)))\
  $(eval $(BUILD)/$(block)/%: export OUTPUT_BUDGET = $(GRADE_OUTPUT_BUDGET_$(block)))\
  $(eval $(BUILD)/$(block)/%: export INPUT_MINIMUM = $(GRADE_INPUT_MINIMUM_$(block))))

# Settings and files that every stage of the grade hashes beside its own
GRADE_SETTINGS = grade=$(GRADE) period=$(CORE_PERIOD) \
  budgets=$(foreach block,cre_lane cre_link,$(GRADE_INPUT_BUDGET_$(block))/$(GRADE_OUTPUT_BUDGET_$(block))/$(GRADE_INPUT_MINIMUM_$(block))) \
  ring=$(GRADE_RING_INPUT_BUDGET)/$(GRADE_RING_OUTPUT_BUDGET)
GRADE_FLOW = flow/lib/spare_cells.tcl flow/lib/vt_swap.tcl eco/1.2/spares.tcl $(wildcard flow/grade_1500/$(BLOCK).tcl) \
  $(wildcard flow/grade_1500/$(BLOCK)_pins.tcl) \
  $(if $(filter lp,$(GRADE)),flow/lib/case_trees.tcl $(wildcard flow/grade_lp/$(BLOCK).tcl))

# The grade keeps the base build's outline.
OUTLINE = $(BUILD)/plan/outline.tcl
$(OUTLINE):
	@test -f $(BASE_BUILD)/plan/outline.tcl || { echo "grade: the base build has no outline"; exit 1; }
	@mkdir -p $(BUILD)
	ln -sfn ../plan $(BUILD)/plan
endif

.PHONY: grade grade-equiv grade-handoff grade-bench-sim4

# one target of the grade's tree: make grade-cre_lane-route, grade-all-final
grade-%: eco-rtl outline
	$(GRADE_MAKE) $*

grade: eco-rtl outline
	$(GRADE_MAKE) all-final all-views $(foreach block,$(BLOCKS),$(GRADE_BUILD)/$(block)/final/$(block).png)

# every level's final netlist against release 1.1's RTL
grade-equiv: grade
	$(GRADE_MAKE) cre_lane-equiv
	$(GRADE_MAKE) cre_link-equiv
	$(GRADE_MAKE) cre-equiv

# hand-off views at 666 ps, with the grade's partition budgets and each
# level's spare list
grade-handoff: grade
	$(GRADE_MAKE) handoff HANDOFF_BUDGET_ARGS="--budget-max 400 --budget-min 25"
	$(foreach block,$(BLOCKS),cp $(GRADE_BUILD)/$(block)/final/spares.csv $(GRADE_BUILD)/handoff/$(block)/$(block)_spares.csv &&) true

# The twelve bench runs four-state on the grade's RTL at its period. A run
# that fails is a miss unless signoff/pending lists it as
# bench-sim4-grade-<run> with its reason; a run with no log fails.
GRADE_BENCH_SIM4_LOGS = $(BENCH_SIM4_DIR)/r2.0
grade-bench-sim4: eco-rtl
	@$(MAKE) --no-print-directory bench-sim4 PERIOD_NS=0.666 BENCH_SIM4_RTL=$(ECO_RTL) \
	  BENCH_SIM4_LOGS=$(GRADE_BENCH_SIM4_LOGS) || true
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(GRADE_BENCH_SIM4_LOGS)/$$(echo $$run | tr ',=' '_-').log; \
	  if [ ! -f $$log ]; then echo "$$run: FAIL, no log"; status=1; continue; fi; \
	  last=$$(grep -v -e '^- ' -e '^[a-z]*: ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then continue; fi; \
	  if grep -q "^bench-sim4-grade-$$run " signoff/pending; then \
	    echo "$$run: FAIL at 0.666 ns, a miss listed in signoff/pending"; \
	  else \
	    echo "$$run: FAIL at 0.666 ns"; grep -m 3 "BENCH FAIL" $$log; status=1; \
	  fi; \
	done; exit $$status

# Setup slack of a build tree's routed layouts at the grade's period, STA
# only, at each level and flat, by path class. The grade's plan started
# from release 1.2's tree (build/r1.2, built at commit 184ac1b); by default
# the measure now reads the current release's.
MEASURE_BUILD ?= $(FIX_BUILD)
MEASURE_OUT ?= $(BUILD)/grade-measure
MEASURE_SLACK_LIMIT ?= 120
MEASURE_LIBERTY = $(LAYOUT_LIBERTY_SLOW)
MEASURE_MACRO_LIBERTY = $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_cre))

.PHONY: grade-measure
grade-measure:
	@mkdir -p $(MEASURE_OUT)
	@for level in cre_lane cre_link cre flat; do \
	  echo "measure $$level at 666 ps"; \
	  CORE_PERIOD=666 TIMING_LEVEL=$$level TIMING_BUILD=$(abspath $(MEASURE_BUILD)) THREADS=$(THREADS) \
	    TIMING_REPORT=$(abspath $(MEASURE_OUT))/$$level.txt TIMING_SLACK_LIMIT=$(MEASURE_SLACK_LIMIT) \
	    TIMING_LIBERTY="$(MEASURE_LIBERTY)" TIMING_MACRO_LIBERTY="$(MEASURE_MACRO_LIBERTY)" \
	    $(LAYOUT_SCRIPT) scripts/period_timing.tcl > $(MEASURE_OUT)/$$level.log 2>&1 \
	    || { tail -20 $(MEASURE_OUT)/$$level.log; exit 1; }; \
	  python3 scripts/path_classes.py --level $$level $(MEASURE_OUT)/$$level.txt.paths > $(MEASURE_OUT)/$$level.csv || exit 1; \
	  grep _ps $(MEASURE_OUT)/$$level.txt; \
	done
