# Team tools: synthesis, layout, simulation and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# synthesis
SYNTH_EFFORT ?= medium
SYNTH_LIBERTY = $(foreach vt,$(VT_LIST),$(call kit_liberty,$(vt),SS))
SYNTH_MACRO_LIBERTY = $(abspath $(MACRO_LIBERTY_$(BLOCK)))
SYNTH_BLACKBOXES = $(BLACKBOXES_$(BLOCK))

# Scan twins exist only for DFFHQN and DFFLQN. DFFHQx4 and DFFLQx4 have a Q
# output and no twin, latches and the set/reset flop cannot be scanned, and
# the scan flops come in at the swap after the floorplan.
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

define run_synthesis
	@mkdir -p $(@D)
	@echo "synthesis $(BLOCK)"
	@cd $(@D) && BLOCK=$(BLOCK) SYNTH_DIR=$(abspath $(@D)) THREADS=$(THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC="$(abspath $(SDC))" SIGNOFF_MODE=func \
	  SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_MACRO_LIBERTY="$(SYNTH_MACRO_LIBERTY)" \
	  SYNTH_RTL="$(abspath $(RTL_$(BLOCK)))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) --run-record $(abspath $(@D))/run.json $(abspath tools/synth.tcl) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -30 $(abspath $(@D))/synth.log; exit 1; }
endef

# layout: one laypnr session per stage, $(1) is the stage script
define run_layout
	@mkdir -p $(@D)
	@echo "$(1) $(BLOCK)"
	@cd $(@D) && $(LAYOUT_ENVIRONMENT) \
	  $(LAYPNR) -exit $(abspath flow/lib/$(1).tcl) \
	  > $(abspath $(@D))/$(1).log 2>&1 || { tail -30 $(abspath $(@D))/$(1).log; exit 1; }
endef

# laypnr draws no pictures and its .odb is its own, so openroad draws them
# from the stage's DEF.
define run_picture
	@echo "picture $(BLOCK)"
	@cd $(@D) && QT_QPA_PLATFORM=offscreen $(LAYOUT_ENVIRONMENT) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_init -exit $(abspath flow/lib/picture.tcl) > $(abspath $(@D))/picture.log 2>&1
endef

# versions of the tools, for the records in runs/
tool-versions:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do $$tool --version 2>&1 | head -1; done
