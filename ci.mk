# Landing checks and the whole sign-off run

# Each level runs as far as its flow has gone; every level now reaches its
# final layout.
CI_STAGE_cre_lane ?= final
CI_STAGE_cre_link ?= final
CI_STAGE_cre ?= final
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-lock ci-function ci-flow ci-early ci-equiv ci-checks

ci: tools-check ci-lock ci-function ci-flow ci-early ci-equiv ci-checks
	@echo "ci: PASS"

ci-lock:
	@mkdir -p $(CI_OUT)
	signoff lock

# bench, and mutants once the bench passes, at every level
ci-function:
	@mkdir -p $(CI_OUT)
	@for block in $(BLOCKS); do \
	  echo "ci: $(CI_FUNCTION_CHECKS) of $$block"; \
	  signoff run signoff/$$block.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-$$block \
	    > $(CI_OUT)-function-$$block.log 2>&1 || { tail -40 $(CI_OUT)-function-$$block.log; exit 1; }; \
	  tail -1 $(CI_OUT)-function-$$block.log; \
	done

ci-flow: $(foreach block,$(BLOCKS),$(block)-$(CI_STAGE_$(block)))

# constraints and taps of each placed level
ci-early: ci-flow
	@mkdir -p $(CI_OUT)
	@for block in $(BLOCKS); do \
	  echo "ci: early sign-off of $$block"; \
	  signoff run signoff/$$block.toml --early $(BUILD)/$$block/place/$$block.def --out $(CI_OUT)/early-$$block \
	    > $(CI_OUT)-early-$$block.log 2>&1 || { tail -40 $(CI_OUT)-early-$$block.log; exit 1; }; \
	  tail -1 $(CI_OUT)-early-$$block.log; \
	done

# A level whose proof does not conclude fails, unless signoff/pending lists it
# under equiv-LEVEL with its reason.
CI_EQUIV_BUDGET ?= 600

ci-equiv: ci-flow
	@for block in $(BLOCKS); do \
	  $(MAKE) --no-print-directory $$block-equiv EQUIV_BUDGET=$(CI_EQUIV_BUDGET) && continue; \
	  if grep -q "^equiv-$$block " signoff/pending; then \
	    echo "ci: equivalence of $$block not proved, a miss listed in signoff/pending"; \
	  else exit 1; fi; \
	done

ci-checks: ci-flow
	$(MAKE) check-floorplan-all STAGE=final
	$(MAKE) check-slvt STAGE=final
	$(MAKE) check-xprop
	$(MAKE) checks-selftest
	$(MAKE) scan-shift BLOCK=cre_lane STAGE=$(CI_STAGE_cre_lane)
	$(MAKE) scan-shift BLOCK=cre_link STAGE=$(CI_STAGE_cre_link)
	$(MAKE) scan-shift-selftest
	$(MAKE) two-tile-selftest
	$(MAKE) slack-gate

# Whole sign-off of every level from a clean build, partitions first, then
# the project's own checks on the final layouts. One sign-off runs at a time.
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff signoff-own

signoff: tools-check
	$(MAKE) all-final
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; for block in $(BLOCKS); do \
	  echo "signoff: $$block"; \
	  signoff run signoff/$$block.toml --out $(SIGNOFF_OUT)/$$block > $(SIGNOFF_OUT)/$$block.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_OUT)/$$block.log; \
	done; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

signoff-own:
	$(MAKE) check-floorplan-all STAGE=final
	$(MAKE) check-slvt STAGE=final
	$(MAKE) check-xprop
	$(foreach block,$(BLOCKS),$(MAKE) scan-shift BLOCK=$(block) STAGE=final &&) true
	$(MAKE) slack-gate
	$(MAKE) flat-timing
	$(MAKE) two-tile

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
