# Flat timing of two abutting tiles on the ring

PYTHON ?= python3
TWO_TILE_LAYOUT ?= $(BUILD)
TWO_TILE_OUT ?= $(BUILD)/two_tile
TWO_TILE_CORNERS ?= slow fast
TWO_TILE_RING ?=
TWO_TILE_EXTRA_SPEF ?=
TWO_TILE_CASE_OUT ?= $(BUILD)/two_tile_cases
TWO_TILE_THREADS = 4

.PHONY: two-tile two-tile-selftest

# The slow corner takes the longest wire that the ring budget allows and the
# fast corner the bare pin-to-pin wire.
TWO_TILE_LIBERTY_slow = $(LAYOUT_LIBERTY_SLOW) $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_cre))
TWO_TILE_LIBERTY_fast = $(LAYOUT_LIBERTY_FAST) $(abspath $(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_FAST_cre))
TWO_TILE_WIRES_slow = setup
TWO_TILE_WIRES_fast = hold

# $(1) corner
define two_tile_session
	@echo "two-tile $(1)"
	@FLAT_CORNER=$(1) CORE_PERIOD=$(TIMING_PERIOD) THREADS=$(TWO_TILE_THREADS) TWO_TILE_LAYOUT=$(abspath $(TWO_TILE_LAYOUT)) \
	  TWO_TILE_WORK=$(abspath $(TWO_TILE_OUT)) FLAT_REPORT=$(abspath $(TWO_TILE_OUT))/$(1).txt \
	  TWO_TILE_RING_SPEF="$(abspath $(TWO_TILE_OUT))/ring_$(TWO_TILE_WIRES_$(1)).spef $(abspath $(TWO_TILE_EXTRA_SPEF))" \
	  FLAT_LIBERTY="$(TWO_TILE_LIBERTY_$(1))" \
	  $(LAYOUT_SCRIPT) scripts/two_tile.tcl > $(TWO_TILE_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(TWO_TILE_OUT)/$(1).log; echo "two-tile: FAIL, the $(1) session stopped"; exit 1; }
endef

two-tile:
	@rm -rf $(TWO_TILE_OUT); mkdir -p $(TWO_TILE_OUT)
	@$(PYTHON) scripts/two_tile.py --netlist $(TWO_TILE_LAYOUT)/cre/final/cre.v \
	  --def $(TWO_TILE_LAYOUT)/cre/final/cre.def --spef $(TWO_TILE_LAYOUT)/cre/final/cre_slow.spef \
	  --rc $(PLATFORM_DIR)/setRC.tcl $(if $(TWO_TILE_RING),--ring $(TWO_TILE_RING)) --out $(TWO_TILE_OUT)
	$(if $(filter slow,$(TWO_TILE_CORNERS)),$(call two_tile_session,slow))
	$(if $(filter fast,$(TWO_TILE_CORNERS)),$(call two_tile_session,fast))
	@status=0; for corner in $(TWO_TILE_CORNERS); do \
	  report=$(TWO_TILE_OUT)/$$corner.txt; \
	  open=$$(awk '$$1 == "ring_unconstrained" {print $$2}' $$report); \
	  if [ "$$open" != 0 ]; then \
	    echo "two-tile: FAIL, $${open:-unknown} ring endpoints unconstrained at $$corner"; \
	    head -5 $$report.unconstrained; status=1; \
	  fi; \
	  for check in setup hold; do \
	    wns=$$(awk -v key=$${check}_wns_ps '$$1 == key {print $$2}' $$report); \
	    tns=$$(awk -v key=$${check}_tns_ps '$$1 == key {print $$2}' $$report); \
	    if [ -z "$$wns" ]; then echo "two-tile: FAIL, no tile-to-tile $$check path at $$corner"; status=1; continue; fi; \
	    echo "two-tile: $$corner $$check tile to tile WNS $$wns ps TNS $$tns ps"; \
	    awk -v key=$${check}_path '$$1 == key {print "  " $$2 " ps  " $$3 " -> " $$4}' $$report; \
	    if awk -v value=$$wns 'BEGIN {exit !(value < 0)}'; then \
	      echo "two-tile: FAIL, negative $$check slack at $$corner"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "two-tile: PASS"; fi; exit $$status

# Each bad case must fail: a ring wire left open and one far too slow.
two-tile-selftest:
	@mkdir -p $(TWO_TILE_CASE_OUT)
	@if $(MAKE) --no-print-directory two-tile TWO_TILE_CORNERS=slow TWO_TILE_OUT=$(TWO_TILE_CASE_OUT)/open \
	  TWO_TILE_RING=tests/cases/two_tile_ring_open.txt > $(TWO_TILE_CASE_OUT)-open.log 2>&1; then \
	  echo "SELFTEST FAIL: two-tile passed with rx_active left open"; exit 1; fi
	@grep -q "ring endpoints unconstrained" $(TWO_TILE_CASE_OUT)-open.log \
	  || { tail -20 $(TWO_TILE_CASE_OUT)-open.log; echo "SELFTEST FAIL: the open ring wire was not reported"; exit 1; }
	@echo "two-tile selftest: open ring wire fails"
	@if $(MAKE) --no-print-directory two-tile TWO_TILE_CORNERS=slow TWO_TILE_OUT=$(TWO_TILE_CASE_OUT)/slow \
	  TWO_TILE_EXTRA_SPEF=tests/cases/two_tile_slow_wire.spef > $(TWO_TILE_CASE_OUT)-slow.log 2>&1; then \
	  echo "SELFTEST FAIL: two-tile passed with a slow ring wire"; exit 1; fi
	@grep -q "negative setup slack" $(TWO_TILE_CASE_OUT)-slow.log \
	  || { tail -20 $(TWO_TILE_CASE_OUT)-slow.log; echo "SELFTEST FAIL: the slow ring wire was not reported"; exit 1; }
	@echo "two-tile selftest: slow ring wire fails"
