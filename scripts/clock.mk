# Clock trees of a build tree's routed layouts at the grade's period, STA
# only: each level with its own func-mode SDC (the top alone with the
# partitions' timing views) and the whole tile flat, at the slow and the fast
# corner. It measures sinks, insertion delay, global skew and the timer's
# setup and hold skew of each clock, and the worst slew on the scan_en and
# test_mode trees with their case analysis lifted (scripts/clock_measure.tcl).
# It judges nothing against a target, but it fails when a file is missing, a
# session stops, a report lacks a figure or a clock has no sinks.

PYTHON ?= python3
CLOCK_BUILD ?= $(BUILD)/r2.0
CLOCK_OUT ?= $(BUILD)/clock-measure
CLOCK_LEVELS ?= cre_lane cre_link cre flat
CLOCK_CORNERS ?= slow fast
CLOCK_PERIOD = 666
CLOCK_SLEW_LIMIT_PS = 320
# four threads a session, one session at a time
CLOCK_THREADS = 4

# Kit cells of the corner and every level's macros, as the grade's setup
# measure and flat timing take them; the SRAMs have one view for both.
CLOCK_LIBERTY_slow = $(LAYOUT_LIBERTY_SLOW)
CLOCK_LIBERTY_fast = $(LAYOUT_LIBERTY_FAST)
CLOCK_MACRO_LIBERTY_slow = $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_cre))
CLOCK_MACRO_LIBERTY_fast = $(abspath $(MACRO_LIBERTY_FAST_cre_lane) $(MACRO_LIBERTY_FAST_cre_link) \
  $(MACRO_LIBERTY_FAST_cre))

.PHONY: clock-measure

# one session a level and corner, one after another
clock-measure:
	@test -d $(CLOCK_BUILD) || { echo "clock-measure: FAIL, no build tree $(CLOCK_BUILD)"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/summary.csv
	@for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow) liberty="$(CLOCK_LIBERTY_slow)"; macros="$(CLOCK_MACRO_LIBERTY_slow)";; \
	    fast) liberty="$(CLOCK_LIBERTY_fast)"; macros="$(CLOCK_MACRO_LIBERTY_fast)";; \
	    *) echo "clock-measure: FAIL, unknown corner $$corner"; exit 1;; \
	  esac; \
	  for level in $(CLOCK_LEVELS); do \
	    name=$${level}_$$corner; report=$(abspath $(CLOCK_OUT))/$$name.txt; \
	    rm -f $$report $$report.sinks $$report.trees; \
	    echo "clock-measure: $$level $$corner at $(CLOCK_PERIOD) ps"; \
	    CORE_PERIOD=$(CLOCK_PERIOD) THREADS=$(CLOCK_THREADS) CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner \
	      CLOCK_BUILD=$(abspath $(CLOCK_BUILD)) CLOCK_REPORT=$$report CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	      CLOCK_LIBERTY="$$liberty" CLOCK_MACRO_LIBERTY="$$macros" \
	      $(LAYOUT_SCRIPT) scripts/clock_measure.tcl > $(CLOCK_OUT)/$$name.log 2>&1 \
	      || { tail -20 $(CLOCK_OUT)/$$name.log; echo "clock-measure: FAIL, the $$level $$corner session stopped"; exit 1; }; \
	    test -s $$report || { echo "clock-measure: FAIL, the $$level $$corner session wrote no report"; exit 1; }; \
	  done; \
	done
	@$(PYTHON) scripts/clock_summary.py --out $(CLOCK_OUT) --levels "$(CLOCK_LEVELS)" \
	  --corners "$(CLOCK_CORNERS)" --period $(CLOCK_PERIOD) --csv $(CLOCK_OUT)/summary.csv
