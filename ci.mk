# Landing checks and the whole sign-off run

# Each level runs as far as its flow has gone; every level now reaches its
# final layout.
CI_STAGE_cre_lane ?= final
CI_STAGE_cre_link ?= final
CI_STAGE_cre ?= final
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Release 2.4 is release 2.3's tree and layouts, offered at 1.50 GHz and
# at 1.40 GHz. Release 2.3 (flow/fix.mk) is release 2.1 with the mends of
# the sequencer and the AXI4 manager, built afresh in a tree of its own;
# release 2.1 (flow/power.mk) is release 2.0 with clock gates, and release
# 2.0 (flow/grade.mk) the 1.50 GHz grade of release 1.1's RTL tree. Only
# release 2.4 is signed off here. make signoff RELEASE=1.0 to 2.3 runs at
# commit 184ac1b, together with the ECO scripts of releases 1.1 and 1.2
# (README, section Releases).
RELEASE ?= 2.4
RELEASE_CONFIGS_2.3 = cre_lane_fix cre_link_fix cre_fix
RELEASE_CONFIGS_2.4 = cre_lane_fix_1400 cre_link_fix_1400 cre_fix_1400
SIGNOFF_CONFIGS = $(RELEASE_CONFIGS_2.4)
RELEASE_MAKE = $(FIX_1400_MAKE) XPROP_RTL=$(FIX_RTL)
RELEASE_LAYOUT = fix

# The landing runs the function checks of releases 2.0, 2.1 and 2.3's
# configurations, and of release 2.4's at 714 ps.
CI_CONFIGS = cre_lane_1500 cre_link_1500 cre_1500 cre_lane_lp cre_link_lp cre_lp \
  $(RELEASE_CONFIGS_2.3) $(RELEASE_CONFIGS_2.4)
CI_FUNCTION_JOBS ?= 3

.PHONY: ci ci-lock ci-function ci-flow ci-eco ci-early ci-equiv ci-checks

# The function checks run beside the layouts; the checks that read the
# layouts follow. The patched RTL trees and the outline are made first, so
# that the two makes find them made and neither patches a tree that the
# other reads.
ci: tools-check ci-lock eco-rtl lp-rtl fix-rtl outline
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function_job; function=$$?; \
	cat $(CI_OUT)-function.log; \
	[ $$function -eq 0 ] || { echo "ci: function checks FAIL"; exit 1; }; \
	[ $$flow -eq 0 ] || { echo "ci: layouts FAIL"; exit 1; }
	@$(MAKE) --no-print-directory ci-early ci-equiv ci-checks
	@echo "ci: PASS"

ci-lock:
	@mkdir -p $(CI_OUT)
	signoff lock

# bench, coverage and mutants of every release's configurations, several
# at a time, each in a folder of its own. A run in which the sign-off command
# could not start one of its bench simulations because the script it had
# just written was still open for writing ("Text file busy", a race inside
# the command, seen once in a dry run of CI) is made once more, whole, and
# says so; its first log is kept beside it. Any other failure, or the same
# one again, fails.
ci-function: eco-rtl lp-rtl fix-rtl
	@mkdir -p $(CI_OUT)
	@echo $(sort $(CI_CONFIGS)) | tr ' ' '\n' | xargs -P $(CI_FUNCTION_JOBS) -I{} sh -c \
	  'signoff run signoff/{}.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-{} \
	     > $(CI_OUT)-function-{}.log 2>&1; \
	   if ! tail -1 $(CI_OUT)-function-{}.log | grep -q "^SIGNOFF PARTIAL" \
	     && grep -q "the bench did not start: .*Text file busy" $(CI_OUT)-function-{}.log; then \
	     mv $(CI_OUT)-function-{}.log $(CI_OUT)-function-{}.first.log; \
	     echo "ci: {} could not start a bench simulation (Text file busy), made once more:"; \
	     grep -m 1 "Text file busy" $(CI_OUT)-function-{}.first.log; \
	     signoff run signoff/{}.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-{} \
	       > $(CI_OUT)-function-{}.log 2>&1; \
	   fi; \
	   echo "ci: $(CI_FUNCTION_CHECKS) of {}: $$(tail -1 $(CI_OUT)-function-{}.log)"'
	@status=0; for config in $(sort $(CI_CONFIGS)); do \
	  tail -1 $(CI_OUT)-function-$$config.log | grep -q "^SIGNOFF PARTIAL" \
	    || { tail -40 $(CI_OUT)-function-$$config.log; status=1; }; \
	done; exit $$status

# The landing builds the current release's layouts (release 2.3's, which
# release 2.4 offers) and, of releases 2.0 and 2.1, only the synthesized
# netlists that their equivalence checks read. Release 1.0's three levels
# are synthesized for the outline.
ci-flow: eco-rtl lp-rtl fix-rtl outline
	@mkdir -p $(CI_OUT)
	@{ $(MAKE) --no-print-directory $(foreach block,$(BLOCKS),grade-$(block)-synth) \
	  && $(MAKE) --no-print-directory $(foreach block,$(BLOCKS),lp-$(block)-synth); } > $(CI_OUT)-flow-grade.log 2>&1 & grade_job=$$!; \
	$(MAKE) --no-print-directory fix > $(CI_OUT)-flow-fix.log 2>&1; fix=$$?; \
	wait $$grade_job; grade=$$?; \
	tail -3 $(CI_OUT)-flow-grade.log; tail -5 $(CI_OUT)-flow-fix.log; \
	[ $$grade -eq 0 ] || { tail -40 $(CI_OUT)-flow-grade.log; exit 1; }; \
	[ $$fix -eq 0 ] || { tail -40 $(CI_OUT)-flow-fix.log; exit 1; }

ci-eco: ci-flow

# constraints and taps of each placed level of the current release, at
# both rates
ci-early: ci-flow
	@mkdir -p $(CI_OUT)
	@for config in $(foreach block,$(BLOCKS),$(block)_fix $(block)_fix_1400); do \
	  block=$${config%_fix*}; \
	  echo "ci: early sign-off of $$config"; \
	  signoff run signoff/$$config.toml --early $(FIX_BUILD)/$$block/place/$$block.def --out $(CI_OUT)/early-$$config \
	    > $(CI_OUT)-early-$$config.log 2>&1 || { tail -40 $(CI_OUT)-early-$$config.log; exit 1; }; \
	  tail -1 $(CI_OUT)-early-$$config.log; \
	done

# A level whose proof does not conclude fails, unless signoff/pending lists it
# under equiv-LEVEL with its reason. Releases 1.0, 2.0 and 2.1 are checked
# on their synthesized netlists (each level's last netlist in a tree that
# the landing builds up to synthesis), release 2.3 on its final netlists.
CI_EQUIV_BUDGET ?= 600

ci-equiv: ci-flow
	@for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory $$block-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) && continue; \
	  if grep -q "^equiv-$$block " signoff/pending; then \
	    echo "ci: equivalence of $$block not proved, a miss listed in signoff/pending"; \
	  else exit 1; fi; \
	done
	$(foreach block,$(BLOCKS),$(GRADE_MAKE) $(block)-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) &&) true
	$(foreach block,$(BLOCKS),$(LP_MAKE) $(block)-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) &&) true
	$(MAKE) --no-print-directory fix-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET)

# the project's own checks on the current release's tree, and the self-tests
ci-checks: ci-flow
	$(FIX_MAKE) check-floorplan-all STAGE=final
	$(FIX_MAKE) check-slvt STAGE=final
	$(MAKE) check-xprop XPROP_RTL=$(ECO_RTL)
	$(MAKE) check-xprop XPROP_RTL=$(LP_RTL)
	$(MAKE) check-xprop XPROP_RTL=$(FIX_RTL)
	$(MAKE) checks-selftest
	$(FIX_MAKE) scan-shift BLOCK=cre_lane STAGE=final
	$(FIX_MAKE) scan-shift BLOCK=cre_link STAGE=final
	$(MAKE) scan-shift-selftest
	$(MAKE) two-tile-selftest TWO_TILE_LAYOUT=$(FIX_BUILD) TWO_TILE_CASE_OUT=$(FIX_BUILD)/two_tile_cases
	$(FIX_MAKE) slack-gate
	$(MAKE) grade-bench-sim4
	$(MAKE) fix-bench-sim4

# Whole sign-off of release 2.4 at 1.40 GHz from a clean build, partitions
# first, then the project's own checks on the final layouts at 714 ps. One
# sign-off runs at a time, and the own checks run one after another whatever
# -j is given, so that the top's scan shift compile (scripts/scan.mk) meets
# no other large job.
SIGNOFF_OUT = $(BUILD)/signoff
# options of every whole run, such as --record
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff signoff-own

signoff: tools-check
	@test "$(RELEASE)" = 2.4 || { echo "signoff: release $(RELEASE) is signed off at commit 184ac1b"; exit 1; }
	$(MAKE) $(RELEASE_LAYOUT)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/$$config > $(SIGNOFF_OUT)/$$config.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_OUT)/$$config.log; \
	done; \
	$(MAKE) -j1 signoff-own || status=1; \
	exit $$status

signoff-own:
	$(RELEASE_MAKE) check-floorplan-all STAGE=final
	$(RELEASE_MAKE) check-slvt STAGE=final
	$(RELEASE_MAKE) check-xprop
	$(foreach block,$(BLOCKS),$(RELEASE_MAKE) scan-shift BLOCK=$(block) STAGE=final &&) true
	$(RELEASE_MAKE) slack-gate
	$(RELEASE_MAKE) flat-timing
	$(RELEASE_MAKE) two-tile
	$(MAKE) fix-bench-sim4 FIX_BENCH_PERIOD=0.714
	$(MAKE) fix-equiv
	$(MAKE) fix-1400-handoff
	$(MAKE) clock-measure CLOCK_BUILD=$(FIX_BUILD) CLOCK_OUT=$(FIX_BUILD)/clock-measure CLOCK_PERIOD=714

# Flat timing across the levels at both corners, from the final netlists and
# each copy's parasitics. Negative slack fails unless signoff/pending lists it
# under flat-CORNER-setup or flat-CORNER-hold.
.PHONY: flat-timing
flat-timing:
	$(call run_flat_timing,slow)
	$(call run_flat_timing,fast)
	@status=0; for corner in slow fast; do \
	  for check in setup hold; do \
	    wns=$$(awk -v key=$${check}_wns_ps '$$1 == key {print $$2}' $(BUILD)/flat/$$corner.txt); \
	    if [ -z "$$wns" ]; then echo "flat timing: FAIL, no $$check slack at $$corner"; status=1; continue; fi; \
	    echo "flat timing: $$corner $$check worst slack $$wns ps"; \
	    if awk -v value=$$wns 'BEGIN {exit !(value < 0)}'; then \
	      grep -q "^flat-$$corner-$$check " signoff/pending || { echo "flat timing: FAIL, $$corner $$check not in signoff/pending"; status=1; }; \
	    fi; \
	  done; \
	done; exit $$status
