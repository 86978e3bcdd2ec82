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

# Views of a partition: one laypnr session a corner, because with several
# corners loaded every view gets the slow clock-to-output.
define run_views
	@mkdir -p $(@D)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $(BLOCK) $$corner"; \
	  ( cd $(@D) && $(LAYOUT_ENVIRONMENT) VIEW_CORNER=$$corner VIEWS_STAGE=$(VIEWS_STAGE) \
	    $(LAYPNR) -exit $(abspath flow/lib/views.tcl) > $(abspath $(@D))/views_$$corner.log 2>&1 ) \
	  || { tail -30 $(abspath $(@D))/views_$$corner.log; exit 1; }; \
	done
endef

# laypnr draws no pictures and its .odb is its own, so openroad draws them
# from the stage's DEF.
define run_picture
	@echo "picture $(BLOCK)"
	@cd $(@D) && QT_QPA_PLATFORM=offscreen $(LAYOUT_ENVIRONMENT) PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_init -exit $(abspath flow/lib/picture.tcl) > $(abspath $(@D))/picture.log 2>&1
endef

# Equivalence of the level's last netlist with its RTL, by the job in
# equiv_job.yaml. eqcheck refuses paths through symbolic links and inputs in
# its working folder, so it runs in the real folder of build/BLOCK/equiv with
# its inputs in in/. The scan outputs are taken off the reference and off a
# copy of the netlist, and scan_en and test_mode are held at 0.
#
# The control rule is off at every level, because eqcheck counts each
# set/reset flop of a reset synchronizer as a clock of its own and, with the
# rule on, refuses free registers beside several clocks. Glitches and
# crossings are left to the sign-off checks.
EQUIV_CLOCKS_cre_lane = core_clk
EQUIV_CLOCKS_cre_link = core_clk
EQUIV_CLOCKS_cre = core_clk reg_clk
EQUIV_RESET_cre_lane = rst_n
EQUIV_RESET_cre_link = rst_n
EQUIV_RESET_cre = core_rst_n reg_rst_n
EQUIV_BUDGET ?= 1800
EQUIV_LIBERTY = $(foreach vt,$(LAYOUT_VT_LIST),$(call kit_liberty,$(vt),SS))
comma = ,
equiv_list = $(subst $(eval) ,$(comma) ,$(strip $(1)))

# The RTL leaves some values open, such as a read past the 14th entry of the
# write station's FIFO. Synthesis may give them any value, so where the
# reference's findings name such values the job takes golden_x: dont_care and
# the findings are printed.
EQUIV_OPEN_FINDINGS = x undriven full_case parallel_case

define run_equivalence
	@set -e; build=$(abspath $(BUILD)); equiv=$$(realpath -m $$build/$(BLOCK)/equiv); \
	netlist=$$(for stage in $(LAYOUT_STAGES); do [ -f $$build/$(BLOCK)/$$stage/$(BLOCK).v ] && echo $$build/$(BLOCK)/$$stage/$(BLOCK).v; done | tail -1); \
	netlist=$${netlist:-$$build/$(BLOCK)/synth/$(BLOCK).v}; \
	echo "equivalence $(BLOCK): $$netlist"; \
	rm -rf $$equiv; mkdir -p $$equiv/in; \
	$(GATESYN) ref --top $(BLOCK) $(foreach file,$(EQUIV_LIBERTY) $(abspath $(MACRO_LIBERTY_$(BLOCK))),--lib $(file)) \
	  $(foreach module,$(BLACKBOXES_$(BLOCK)),--blackbox $(module)) \
	  --remove-port scan_out \
	  --findings $$equiv/in/findings.txt -o $$equiv/in/reference.v $(abspath $(RTL_$(BLOCK))) > $$equiv/reference.log 2>&1 \
	  || { tail -20 $$equiv/reference.log; exit 1; }; \
	tclsh $(abspath flow/lib/strip_ports.tcl) $$(realpath $$netlist) $$equiv/in/netlist.v scan_out; \
	cp -r $$(realpath $$build/$(BLOCK)/synth/stages) $$equiv/in/stages; \
	open_findings=$$(grep -E '^($(subst $(eval) ,|,$(EQUIV_OPEN_FINDINGS))) ' $$equiv/in/findings.txt | sort -u | paste -sd ';' - | sed 's/;/; /g'); \
	golden_x=free; \
	if [ -n "$$open_findings" ]; then \
	  golden_x=dont_care; echo "equivalence $(BLOCK): golden_x dont_care for $$open_findings"; \
	fi; \
	sed -e "s|@TOP@|$(BLOCK)|" \
	  -e "s|@LIBERTY@|$(call equiv_list,$(foreach file,$(EQUIV_LIBERTY) $(abspath $(MACRO_LIBERTY_$(BLOCK))),'$(file)'))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(BLOCK)))|" \
	  -e "s|@RESETS@|$(subst |, ,$(call equiv_list,$(addsuffix :|0,$(EQUIV_RESET_$(BLOCK)))))|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  $(abspath tools/equiv_job.yaml) > $$equiv/job.yaml; \
	status=0; ( cd $$equiv && $(EQCHECK) --config job.yaml > run.log 2>&1 ) || status=$$?; \
	if grep -qE 'Verdict:' $$equiv/run.log; then \
	  grep -E 'Found difference for|Verdict:' $$equiv/run.log | sed 's/^.*\[eqcheck\] //'; \
	else tail -5 $$equiv/run.log; fi; \
	if [ $$status -ne 0 ]; then echo "equivalence $(BLOCK): FAIL (exit $$status, $$equiv/report.json)"; exit 1; fi; \
	echo "equivalence $(BLOCK): PASS"
endef

# versions of the tools, for the records in runs/
tool-versions:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do $$tool --version 2>&1 | head -1; done

# four-state simulation of one harness: $(call SIM4,FILE_LIST,HARNESS,TOP)
SIM4 = $(POPPY) sim -f $(1) $(2) --top $(3) --seed 1

# Two-state simulation from a random start of one module's state:
# $(call SIM2,FILE_LIST,PLUSARGS,TOP,RANDOM_MODULE,SEED)
SIM2 = $(POPPY) sim -f $(1) $(2) --top $(3) --seed $(5) --two-state=random:$(5) --two-state-module $(4)

# four-state simulation of the bench: $(call SIM4_BENCH,FILE_LIST,PLUSARGS,TOP,SEED)
SIM4_BENCH = $(POPPY) sim -f $(1) $(2) --top $(3) --seed $(4)

# every tool that the flow and the checks call must be installed
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) signoff verilator yosys klayout; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: all tools found"

# flat timing of the tile at one corner: $(call run_flat_timing,CORNER)
define run_flat_timing
	@mkdir -p $(BUILD)/flat
	@echo "flat timing $(1)"
	@FLAT_CORNER=$(1) CORE_PERIOD=$(TIMING_PERIOD) BUILD=$(abspath $(BUILD)) THREADS=$(THREADS) FLAT_REPORT=$(abspath $(BUILD))/flat/$(1).txt \
	  FLAT_LIBERTY="$(LAYOUT_LIBERTY_$(if $(filter slow,$(1)),SLOW,FAST))" \
	  FLAT_MACRO_LIBERTY="$(MACRO_LIBERTY_cre_lane) $(MACRO_LIBERTY_cre_link) $(MACRO_LIBERTY_$(if $(filter slow,$(1)),,FAST_)cre)" \
	  $(LAYPNR) -exit scripts/flat_timing.tcl > $(BUILD)/flat/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/flat/$(1).log; exit 1; }
endef

# a Tcl script in the layout tool, which exits at its end: $(LAYOUT_SCRIPT) FILE
LAYOUT_SCRIPT = $(LAYPNR) -exit
