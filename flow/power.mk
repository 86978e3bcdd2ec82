# Release 2.1: power recovery of the 1.50 GHz grade
#
# Release 2.0's function, period, outline and pins, with clock gates on the
# register groups that load only now and then (doc/power.rst). Its RTL is
# release 1.1's tree with the release's patch, and it is built afresh with
# the grade's settings in a tree of its own (GRADE=lp takes them all, and
# adds flow/grade_lp/).

LP_BUILD = $(BUILD)/r2.1
LP_PATCHES = eco/2.1/rtl.patch
LP_RTL = $(LP_BUILD)/rtl
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) GRADE=lp BASE_BUILD=$(BUILD)

.PHONY: lp-rtl lp lp-equiv lp-handoff lp-bench-sim4 lp-power

# patched copy of release 1.1's tree
$(LP_BUILD)/rtl.sha: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES) $(LP_PATCHES),)
$(LP_RTL)/patched: $(LP_BUILD)/rtl.sha $(ECO_RTL)/patched
	@rm -rf $(LP_RTL); mkdir -p $(LP_RTL)
	@cp $(ECO_RTL)/*.sv $(LP_RTL)/
	@for patch in $(LP_PATCHES); do \
	  patch -s -d $(LP_BUILD) -p1 < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; \
	done
	@rm -f $(LP_RTL)/*.orig
	@echo "lp: $(LP_PATCHES) applied to a copy of $(ECO_RTL) in $(LP_RTL)"
	@touch $@
lp-rtl: $(LP_RTL)/patched

# one target of the release's tree: make lp-cre_lane-route, lp-all-final
lp-%: lp-rtl outline
	$(LP_MAKE) $*

lp: lp-rtl outline
	$(LP_MAKE) all-final all-views $(foreach block,$(BLOCKS),$(LP_BUILD)/$(block)/final/$(block).png)

# every level's final netlist against the release's own RTL
lp-equiv: lp
	$(LP_MAKE) cre_lane-equiv
	$(LP_MAKE) cre_link-equiv
	$(LP_MAKE) cre-equiv

lp-handoff: lp
	$(LP_MAKE) handoff HANDOFF_BUDGET_ARGS="--budget-max 400 --budget-min 25"
	$(foreach block,$(BLOCKS),cp $(LP_BUILD)/$(block)/final/spares.csv $(LP_BUILD)/handoff/$(block)/$(block)_spares.csv &&) true

# The twelve bench runs four-state on the release's RTL at 666 ps. A run that
# fails is a miss unless signoff/pending lists it as bench-sim4-lp-<run>.
LP_BENCH_SIM4_LOGS = $(BENCH_SIM4_DIR)/r2.1
lp-bench-sim4: lp-rtl
	@$(MAKE) --no-print-directory bench-sim4 PERIOD_NS=0.666 BENCH_SIM4_RTL=$(LP_RTL) \
	  BENCH_SIM4_LOGS=$(LP_BENCH_SIM4_LOGS) || true
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(LP_BENCH_SIM4_LOGS)/$$(echo $$run | tr ',=' '_-').log; \
	  if [ ! -f $$log ]; then echo "$$run: FAIL, no log"; status=1; continue; fi; \
	  last=$$(grep -v -e '^- ' -e '^[a-z]*: ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then continue; fi; \
	  if grep -q "^bench-sim4-lp-$$run " signoff/pending; then \
	    echo "$$run: FAIL at 0.666 ns, a miss listed in signoff/pending"; \
	  else \
	    echo "$$run: FAIL at 0.666 ns"; grep -m 3 "BENCH FAIL" $$log; status=1; \
	  fi; \
	done; exit $$status

# Power at idle of each level, by sign-off's own power check on the idle
# window (signoff/*_lp_idle.toml), then the tile's targets against release
# 2.0's figures (scripts/power_targets.py). The whole runs of the release's
# configurations come first: their reports give the workload figures, and
# the top's idle run reads the partitions' reports.
LP_POWER_OUT = $(BUILD)/signoff
lp-power:
	@for level in cre_lane cre_link cre; do \
	  test -f $(LP_POWER_OUT)/$${level}_lp/report.json || { echo "lp-power: FAIL, no whole run of $${level}_lp"; exit 1; }; \
	  signoff run signoff/$${level}_lp_idle.toml --only power --out $(LP_POWER_OUT)/$${level}_lp_idle \
	    > $(LP_POWER_OUT)/$${level}_lp_idle.log 2>&1; \
	  tail -1 $(LP_POWER_OUT)/$${level}_lp_idle.log | grep -q '^SIGNOFF PARTIAL' \
	    || { tail -20 $(LP_POWER_OUT)/$${level}_lp_idle.log; echo "lp-power: FAIL, idle power of $$level"; exit 1; }; \
	done
	python3 scripts/power_targets.py \
	  --workload $(foreach level,cre_lane cre_link cre,$(LP_POWER_OUT)/$(level)_lp/report.json) \
	  --idle $(foreach level,cre_lane cre_link cre,$(LP_POWER_OUT)/$(level)_lp_idle/report.json)
