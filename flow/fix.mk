# Release 2.3: release 2.1 with the mends of the sequencer and the AXI4 manager
#
# Release 2.1's function, period, outline, pins and flow, with the group's
# retire held off by a link loss and AXI4 bursts of a new ID held back until
# the old ID's are answered (eco/2.3/rtl.patch on release 2.1's tree). It is
# built afresh with release 2.1's settings (GRADE=lp) in a tree of its own,
# whose design descriptions are the designs/*_fix.json files.

FIX_BUILD = $(BUILD)/r2.3
FIX_PATCHES = eco/2.3/rtl.patch
FIX_RTL = $(FIX_BUILD)/rtl
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) GRADE=lp DESIGN_SUFFIX=_fix BASE_BUILD=$(BUILD)

.PHONY: fix-rtl fix fix-equiv fix-handoff fix-bench-sim4 fix-power

# patched copy of release 2.1's tree
$(FIX_BUILD)/rtl.sha: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES) $(LP_PATCHES) $(FIX_PATCHES),)
$(FIX_RTL)/patched: $(FIX_BUILD)/rtl.sha $(LP_RTL)/patched
	@rm -rf $(FIX_RTL); mkdir -p $(FIX_RTL)
	@cp $(LP_RTL)/*.sv $(FIX_RTL)/
	@for patch in $(FIX_PATCHES); do \
	  patch -s -d $(FIX_BUILD) -p1 < $$patch || { echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@rm -f $(FIX_RTL)/*.orig
	@echo "fix: $(FIX_PATCHES) applied to a copy of $(LP_RTL) in $(FIX_RTL)"
	@touch $@
fix-rtl: $(FIX_RTL)/patched

# one target of the release's tree: make fix-cre_link-route, fix-all-final
fix-%: fix-rtl outline
	$(FIX_MAKE) $*

fix: fix-rtl outline
	$(FIX_MAKE) all-final all-views $(foreach block,$(BLOCKS),$(FIX_BUILD)/$(block)/final/$(block).png)

# every level's final netlist against the release's own RTL
fix-equiv: fix
	$(FIX_MAKE) cre_lane-equiv
	$(FIX_MAKE) cre_link-equiv
	$(FIX_MAKE) cre-equiv

# The hand-off check holds the delivered SDCs to the release's sign-off
# configurations (flow/handoff.mk).
fix-handoff: fix
	$(FIX_MAKE) handoff HANDOFF_BUDGET_ARGS="--budget-max 400 --budget-min 25" \
	  HANDOFF_SDC_CONFIGS="$(foreach block,$(BLOCKS),$(block)=signoff/$(block)_fix.toml)"
	$(foreach block,$(BLOCKS),cp $(FIX_BUILD)/$(block)/final/spares.csv $(FIX_BUILD)/handoff/$(block)/$(block)_spares.csv &&) true

# The release's twelve bench runs four-state on its RTL at FIX_BENCH_PERIOD
# (ns), two of them followed by the tests that show the mends. A run that
# fails is a miss unless signoff/pending lists it as bench-sim4-fix-<run>.
FIX_BENCH_PERIOD ?= 0.666
FIX_BENCH_SIM4_LOGS = $(BENCH_SIM4_DIR)/r2.3_$(FIX_BENCH_PERIOD)
fix-bench-sim4: fix-rtl
	@test -n '$(filter %then=retire_loss,$(BENCH_RUNS_MENDED))' || { echo "fix-bench-sim4: FAIL, tb/bench.mk lists no mended runs"; exit 1; }
	@$(MAKE) --no-print-directory bench-sim4 PERIOD_NS=$(FIX_BENCH_PERIOD) BENCH_SIM4_RTL=$(FIX_RTL) \
	  BENCH_SIM4_LOGS=$(FIX_BENCH_SIM4_LOGS) BENCH_RUNS="$(BENCH_RUNS_MENDED)" || true
	@status=0; for run in $(BENCH_RUNS_MENDED); do \
	  log=$(FIX_BENCH_SIM4_LOGS)/$$(echo $$run | tr ',=' '_-').log; \
	  if [ ! -f $$log ]; then echo "$$run: FAIL, no log"; status=1; continue; fi; \
	  last=$$(grep -v -e '^- ' -e '^[a-z]*: ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then continue; fi; \
	  if grep -q "^bench-sim4-fix-$$run " signoff/pending; then \
	    echo "$$run: FAIL at $(FIX_BENCH_PERIOD) ns, a miss listed in signoff/pending"; \
	  else \
	    echo "$$run: FAIL at $(FIX_BENCH_PERIOD) ns"; grep -m 3 "BENCH FAIL" $$log; status=1; \
	  fi; \
	done; exit $$status

# Power at idle of each level and the tile's power targets, as for release
# 2.1 (flow/power.mk), on the release's own whole runs.
fix-power:
	@for level in cre_lane cre_link cre; do \
	  test -f $(LP_POWER_OUT)/$${level}_fix/report.json || { echo "fix-power: FAIL, no whole run of $${level}_fix"; exit 1; }; \
	  signoff run signoff/$${level}_fix_idle.toml --only power --out $(LP_POWER_OUT)/$${level}_fix_idle \
	    > $(LP_POWER_OUT)/$${level}_fix_idle.log 2>&1; \
	  tail -1 $(LP_POWER_OUT)/$${level}_fix_idle.log | grep -q '^SIGNOFF PARTIAL' \
	    || { tail -20 $(LP_POWER_OUT)/$${level}_fix_idle.log; echo "fix-power: FAIL, idle power of $$level"; exit 1; }; \
	done
	python3 scripts/power_targets.py \
	  --workload $(foreach level,cre_lane cre_link cre,$(LP_POWER_OUT)/$(level)_fix/report.json) \
	  --idle $(foreach level,cre_lane cre_link cre,$(LP_POWER_OUT)/$(level)_fix_idle/report.json)

# Release 2.4 offers release 2.3's layouts at 1.40 GHz as well. They are
# timed at 714 ps against the specification's own limits
# (signoff/*_fix_1400.toml), and their hand-off SDCs and timing model are
# written and checked at that period in a folder of their own. Nothing is
# laid out again.
FIX_1400_MAKE = $(FIX_MAKE) TIMING_PERIOD=714
FIX_1400_HANDOFF = $(FIX_BUILD)/handoff_1400

.PHONY: fix-1400-handoff

fix-1400-handoff: fix
	$(FIX_1400_MAKE) handoff HANDOFF=$(FIX_1400_HANDOFF) HANDOFF_BUDGET_ARGS="--budget-max 400 --budget-min 25" \
	  HANDOFF_SDC_CONFIGS="$(foreach block,$(BLOCKS),$(block)=signoff/$(block)_fix_1400.toml)"
	$(foreach block,$(BLOCKS),cp $(FIX_BUILD)/$(block)/final/spares.csv $(FIX_1400_HANDOFF)/$(block)/$(block)_spares.csv &&) true
