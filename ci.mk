# Landing checks and the whole sign-off run

# Each level runs as far as its flow has gone; every level now reaches its
# final layout.
CI_STAGE_cre_lane ?= final
CI_STAGE_cre_link ?= final
CI_STAGE_cre ?= final
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Release 1.1 is the base build of release 1.0 with the lane's functional
# ECO (eco/eco.mk). Its sign-off configurations are the lane's and the top's
# ECO configurations and the link's own, since the link did not change.
# Release 1.2 is release 1.1 with spare cells at every level
# (eco/spares.mk); make signoff of release 1.2 also signs off the metal-only
# ECO run, which is no release. Release 2.0 is the 1.50 GHz grade, built
# afresh in a tree of its own (flow/grade.mk). Release 2.1 is release 2.0
# with clock gates, built afresh in a tree of its own (flow/power.mk).
# Release 2.2 changed only documents. Release 2.3 is release 2.1 with the
# mends of the sequencer and the AXI4 manager, built afresh in a tree of its
# own (flow/fix.mk).
RELEASE ?= 2.3
RELEASE_CONFIGS_1.0 = cre_lane cre_link cre
RELEASE_CONFIGS_1.1 = cre_lane_eco cre_link cre_eco
RELEASE_CONFIGS_1.2 = cre_lane_spares cre_link_spares cre_spares
RELEASE_CONFIGS_2.0 = cre_lane_1500 cre_link_1500 cre_1500
RELEASE_CONFIGS_2.1 = cre_lane_lp cre_link_lp cre_lp
RELEASE_CONFIGS_2.3 = cre_lane_fix cre_link_fix cre_fix
RELEASE_CONFIGS = $(RELEASE_CONFIGS_$(RELEASE))
SIGNOFF_CONFIGS = $(RELEASE_CONFIGS) $(if $(filter 1.2,$(RELEASE)),cre_lane_metal)
RELEASE_MAKE_1.0 = $(MAKE) --no-print-directory
RELEASE_MAKE_1.1 = $(ECO_MAKE) XPROP_RTL=$(ECO_RTL)
RELEASE_MAKE_1.2 = $(SPARE_MAKE) XPROP_RTL=$(ECO_RTL)
RELEASE_MAKE_2.0 = $(GRADE_MAKE) XPROP_RTL=$(ECO_RTL)
RELEASE_MAKE_2.1 = $(LP_MAKE) XPROP_RTL=$(LP_RTL)
RELEASE_MAKE_2.3 = $(FIX_MAKE) XPROP_RTL=$(FIX_RTL)
RELEASE_MAKE = $(RELEASE_MAKE_$(RELEASE))
RELEASE_LAYOUT_1.0 = all-final
RELEASE_LAYOUT_1.1 = all-final eco
RELEASE_LAYOUT_1.2 = all-final eco spares-links metal-eco
RELEASE_LAYOUT_2.0 = all-final eco spares-links grade
RELEASE_LAYOUT_2.1 = all-final eco spares-links lp
RELEASE_LAYOUT_2.3 = all-final eco spares-links fix
RELEASE_LAYOUT = $(RELEASE_LAYOUT_$(RELEASE))

# The landing runs the function checks of every release's configurations.
# The metal-only ECO run of release 1.2, which no later layout needs, is left
# to make signoff RELEASE=1.2.
CI_CONFIGS = $(foreach release,1.0 1.1 1.2 2.0 2.1 2.3,$(RELEASE_CONFIGS_$(release)))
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

# The landing builds the current release's layouts (release 2.3) and, of
# the earlier releases, only their synthesized netlists, which their
# equivalence checks read: release 1.0's three levels (built for the
# outline), release 1.1's patched lane, and the three levels of releases
# 2.0 and 2.1. Release 1.2 has release 1.1's RTL and netlists, since its
# spare cells come in after placement. Earlier releases' layouts, final
# netlists and whole sign-off are left to make signoff RELEASE=... (README,
# section CI).
ci-flow: eco-rtl lp-rtl fix-rtl outline
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory eco-synth > $(CI_OUT)-flow-eco.log 2>&1 & eco_job=$$!; \
	{ $(MAKE) --no-print-directory $(foreach block,$(BLOCKS),grade-$(block)-synth) \
	  && $(MAKE) --no-print-directory $(foreach block,$(BLOCKS),lp-$(block)-synth); } > $(CI_OUT)-flow-grade.log 2>&1 & grade_job=$$!; \
	$(MAKE) --no-print-directory fix > $(CI_OUT)-flow-fix.log 2>&1; fix=$$?; \
	wait $$grade_job; grade=$$?; \
	wait $$eco_job; eco=$$?; \
	tail -3 $(CI_OUT)-flow-eco.log; tail -3 $(CI_OUT)-flow-grade.log; tail -5 $(CI_OUT)-flow-fix.log; \
	[ $$eco -eq 0 ] || { tail -40 $(CI_OUT)-flow-eco.log; exit 1; }; \
	[ $$grade -eq 0 ] || { tail -40 $(CI_OUT)-flow-grade.log; exit 1; }; \
	[ $$fix -eq 0 ] || { tail -40 $(CI_OUT)-flow-fix.log; exit 1; }

ci-eco: ci-flow

# constraints and taps of each placed level of the current release
ci-early: ci-flow
	@mkdir -p $(CI_OUT)
	@for block in $(BLOCKS); do \
	  echo "ci: early sign-off of $${block}_fix"; \
	  signoff run signoff/$${block}_fix.toml --early $(FIX_BUILD)/$$block/place/$$block.def --out $(CI_OUT)/early-$${block}_fix \
	    > $(CI_OUT)-early-$${block}_fix.log 2>&1 || { tail -40 $(CI_OUT)-early-$${block}_fix.log; exit 1; }; \
	  tail -1 $(CI_OUT)-early-$${block}_fix.log; \
	done

# A level whose proof does not conclude fails, unless signoff/pending lists it
# under equiv-LEVEL with its reason. Releases 1.0, 1.1, 2.0 and 2.1 are
# checked on their synthesized netlists (each level's last netlist in a tree
# that the landing builds up to synthesis), release 2.3 on its final
# netlists.
CI_EQUIV_BUDGET ?= 600

ci-equiv: ci-flow
	@for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory $$block-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) && continue; \
	  if grep -q "^equiv-$$block " signoff/pending; then \
	    echo "ci: equivalence of $$block not proved, a miss listed in signoff/pending"; \
	  else exit 1; fi; \
	done
	$(ECO_MAKE) cre_lane-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET)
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
	$(MAKE) bench-sim4-base

# Whole sign-off of every level of the release from a clean build,
# partitions first, then the project's own checks on the final layouts. One
# sign-off runs at a time, and the own checks run one after another whatever
# -j is given, so that the top's scan shift compile (scripts/scan.mk) meets
# no other large job. RELEASE=1.0 signs off the base build alone.
SIGNOFF_OUT = $(BUILD)/signoff
# options of every whole run, such as --record
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff signoff-own

signoff: tools-check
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
	$(if $(filter 1.1 1.2,$(RELEASE)),$(MAKE) bench-sim4 && $(MAKE) bench-sim4-base && $(MAKE) eco-equiv)
	$(if $(filter 1.1,$(RELEASE)),$(MAKE) eco-top-same)
	$(if $(filter 1.2,$(RELEASE)),$(MAKE) spares-equiv && $(MAKE) spares-handoff && $(MAKE) metal-equiv \
	  && $(METAL_MAKE) scan-shift BLOCK=cre_lane STAGE=final && $(METAL_MAKE) slack-gate BLOCKS=cre_lane \
	  && $(MAKE) metal-masks-selftest)
	$(if $(filter 2.0,$(RELEASE)),$(MAKE) grade-bench-sim4 && $(MAKE) grade-equiv && $(MAKE) grade-handoff)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) lp-bench-sim4 && $(MAKE) lp-equiv && $(MAKE) lp-handoff \
	  && $(MAKE) lp-power && $(MAKE) clock-measure CLOCK_BUILD=$(LP_BUILD) CLOCK_OUT=$(LP_BUILD)/clock-measure)
	$(if $(filter 2.3,$(RELEASE)),$(MAKE) fix-bench-sim4 && $(MAKE) fix-equiv && $(MAKE) fix-handoff \
	  && $(MAKE) fix-power && $(MAKE) clock-measure CLOCK_BUILD=$(FIX_BUILD) CLOCK_OUT=$(FIX_BUILD)/clock-measure)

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
