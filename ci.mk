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
# ECO run, which is no release.
RELEASE ?= 1.2
RELEASE_CONFIGS_1.0 = cre_lane cre_link cre
RELEASE_CONFIGS_1.1 = cre_lane_eco cre_link cre_eco
RELEASE_CONFIGS_1.2 = cre_lane_spares cre_link_spares cre_spares
RELEASE_CONFIGS = $(RELEASE_CONFIGS_$(RELEASE))
SIGNOFF_CONFIGS = $(RELEASE_CONFIGS) $(if $(filter 1.2,$(RELEASE)),cre_lane_metal)
RELEASE_MAKE_1.0 = $(MAKE) --no-print-directory
RELEASE_MAKE_1.1 = $(ECO_MAKE) XPROP_RTL=$(ECO_RTL)
RELEASE_MAKE_1.2 = $(SPARE_MAKE) XPROP_RTL=$(ECO_RTL)
RELEASE_MAKE = $(RELEASE_MAKE_$(RELEASE))
RELEASE_LAYOUT_1.0 = all-final
RELEASE_LAYOUT_1.1 = all-final eco
RELEASE_LAYOUT_1.2 = all-final eco spares-links metal-eco
RELEASE_LAYOUT = $(RELEASE_LAYOUT_$(RELEASE))

.PHONY: ci ci-lock ci-function ci-flow ci-eco ci-early ci-equiv ci-checks

ci: tools-check ci-lock ci-function ci-flow ci-eco ci-early ci-equiv ci-checks
	@echo "ci: PASS"

ci-lock:
	@mkdir -p $(CI_OUT)
	signoff lock

# bench, and mutants once the bench passes, at every level of the release
ci-function: eco-rtl
	@mkdir -p $(CI_OUT)
	@for block in $(SIGNOFF_CONFIGS); do \
	  echo "ci: $(CI_FUNCTION_CHECKS) of $$block"; \
	  signoff run signoff/$$block.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-$$block \
	    > $(CI_OUT)-function-$$block.log 2>&1 || { tail -40 $(CI_OUT)-function-$$block.log; exit 1; }; \
	  tail -1 $(CI_OUT)-function-$$block.log; \
	done

ci-flow: $(foreach block,$(BLOCKS),$(block)-$(CI_STAGE_$(block)))

ci-eco: ci-flow
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory spares-links metal-eco

# constraints and taps of each placed level
ci-early: ci-flow ci-eco
	@mkdir -p $(CI_OUT)
	@for block in $(BLOCKS); do \
	  echo "ci: early sign-off of $$block"; \
	  signoff run signoff/$$block.toml --early $(BUILD)/$$block/place/$$block.def --out $(CI_OUT)/early-$$block \
	    > $(CI_OUT)-early-$$block.log 2>&1 || { tail -40 $(CI_OUT)-early-$$block.log; exit 1; }; \
	  tail -1 $(CI_OUT)-early-$$block.log; \
	done
	@echo "ci: early sign-off of cre_lane_eco"
	@signoff run signoff/cre_lane_eco.toml --early $(ECO_LANE)/eco/cre_lane.def --out $(CI_OUT)/early-cre_lane_eco \
	  > $(CI_OUT)-early-cre_lane_eco.log 2>&1 || { tail -40 $(CI_OUT)-early-cre_lane_eco.log; exit 1; }
	@tail -1 $(CI_OUT)-early-cre_lane_eco.log
	@for config in cre_lane_spares:cre_lane cre_link_spares:cre_link cre_spares:cre; do \
	  name=$${config%%:*}; block=$${config##*:}; \
	  echo "ci: early sign-off of $$name"; \
	  signoff run signoff/$$name.toml --early $(SPARE_BUILD)/$$block/eco/$$block.def --out $(CI_OUT)/early-$$name \
	    > $(CI_OUT)-early-$$name.log 2>&1 || { tail -40 $(CI_OUT)-early-$$name.log; exit 1; }; \
	  tail -1 $(CI_OUT)-early-$$name.log; \
	done
	@echo "ci: early sign-off of cre_lane_metal"
	@signoff run signoff/cre_lane_metal.toml --early $(METAL_LANE)/eco/cre_lane.def --out $(CI_OUT)/early-cre_lane_metal \
	  > $(CI_OUT)-early-cre_lane_metal.log 2>&1 || { tail -40 $(CI_OUT)-early-cre_lane_metal.log; exit 1; }
	@tail -1 $(CI_OUT)-early-cre_lane_metal.log

# A level whose proof does not conclude fails, unless signoff/pending lists it
# under equiv-LEVEL with its reason.
CI_EQUIV_BUDGET ?= 600

ci-equiv: ci-flow ci-eco
	@for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory $$block-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) && continue; \
	  if grep -q "^equiv-$$block " signoff/pending; then \
	    echo "ci: equivalence of $$block not proved, a miss listed in signoff/pending"; \
	  else exit 1; fi; \
	done
	$(MAKE) --no-print-directory eco-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET)
	$(MAKE) --no-print-directory spares-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET)
	$(MAKE) --no-print-directory metal-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET)

ci-checks: ci-flow ci-eco
	$(MAKE) check-floorplan-all STAGE=final
	$(MAKE) check-slvt STAGE=final
	$(MAKE) check-xprop
	$(MAKE) checks-selftest
	$(MAKE) scan-shift BLOCK=cre_lane STAGE=$(CI_STAGE_cre_lane)
	$(MAKE) scan-shift BLOCK=cre_link STAGE=$(CI_STAGE_cre_link)
	$(MAKE) scan-shift-selftest
	$(MAKE) two-tile-selftest
	$(MAKE) slack-gate
	$(MAKE) bench-sim4
	$(MAKE) bench-sim4-base
	$(ECO_MAKE) check-floorplan-all STAGE=final
	$(ECO_MAKE) check-slvt STAGE=final
	$(ECO_MAKE) check-xprop XPROP_RTL=$(ECO_RTL)
	$(ECO_MAKE) scan-shift BLOCK=cre_lane STAGE=final
	$(ECO_MAKE) slack-gate
	$(MAKE) eco-top-same
	$(MAKE) eco-top-same-selftest
	$(SPARE_MAKE) check-floorplan-all STAGE=final
	$(SPARE_MAKE) check-slvt STAGE=final
	$(SPARE_MAKE) scan-shift BLOCK=cre_lane STAGE=final
	$(SPARE_MAKE) scan-shift BLOCK=cre_link STAGE=final
	$(SPARE_MAKE) slack-gate
	$(METAL_MAKE) scan-shift BLOCK=cre_lane STAGE=final
	$(METAL_MAKE) slack-gate BLOCKS=cre_lane
	$(MAKE) metal-masks-selftest

# Whole sign-off of every level of the release from a clean build,
# partitions first, then the project's own checks on the final layouts. One
# sign-off runs at a time. RELEASE=1.0 signs off the base build alone.
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff signoff-own

signoff: tools-check
	$(MAKE) $(RELEASE_LAYOUT)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  signoff run signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config > $(SIGNOFF_OUT)/$$config.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_OUT)/$$config.log; \
	done; \
	$(MAKE) signoff-own || status=1; \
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
