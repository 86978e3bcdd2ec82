# Murphi protocol models, run by make model outside CI

MODEL_DIR ?= build/model
MODEL_SOURCE ?= murphi
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc -O2 -mcx16 -pthread

MODEL_PASS := link link_two_entries issue
MODEL_FAIL := link_descriptor_major link_no_low_time issue_no_fence_wait

.PHONY: model model-tool
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.found)
	@echo "model: all protocol models pass, and every known counterexample is found again"

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

# variants

# Each variant flips constants of a model. The grep fails the build when a
# constant was renamed, so a variant never runs the unchanged model by accident.
define model_variant
	sed $(foreach s,$(2),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') $(1) > $@
	$(foreach s,$(2),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $@ &&) true
endef

$(MODEL_DIR)/link.m: $(MODEL_SOURCE)/link.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/issue.m: $(MODEL_SOURCE)/issue.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/link_two_entries.m: $(MODEL_SOURCE)/link.m | $(MODEL_DIR)
	$(call model_variant,$<,TILES=2 RX_ENTRIES=2)

$(MODEL_DIR)/link_descriptor_major.m: $(MODEL_SOURCE)/link.m | $(MODEL_DIR)
	$(call model_variant,$<,CHUNK_MAJOR=false FAULTS=false)

$(MODEL_DIR)/link_no_low_time.m: $(MODEL_SOURCE)/link.m | $(MODEL_DIR)
	$(call model_variant,$<,LOW_TIME_RULE=false)

$(MODEL_DIR)/issue_no_fence_wait.m: $(MODEL_SOURCE)/issue.m | $(MODEL_DIR)
	$(call model_variant,$<,FENCE_WAITS_FOR_RESPONSES=false)

# verifiers

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $<

# runs

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: error or deadlock, see $(MODEL_DIR)/$*.log"; exit 1; fi
	@grep "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'
	@touch $@

# These variants drop one rule of the protocol. Each must fail with its own
# counterexample, which shows the model still sees the hazard.
MODEL_EXPECT_link_descriptor_major := deadlock
MODEL_EXPECT_link_no_low_time := from before the link went down|add up to the buffer size
MODEL_EXPECT_issue_no_fence_wait := fence

$(MODEL_DIR)/%.found: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: no result within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -Eq "$(MODEL_EXPECT_$*)" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: expected counterexample not found, see $(MODEL_DIR)/$*.log"; exit 1; fi
	@echo "model $*: counterexample found as expected ($(MODEL_EXPECT_$*))"
	@touch $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
