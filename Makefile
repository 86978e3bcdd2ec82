# fagersta-cre: synthesis and layout of cre_lane, cre_link and the top cre

THREADS ?= 4
BUILD ?= build
BLOCK ?= cre_lane
PARTITIONS = cre_lane cre_link
BLOCKS = $(PARTITIONS) cre

# stages of the layout, each restarting from the database of the one before
LAYOUT_STAGES = floorplan place clock route eco final
previous_floorplan = synth
previous_place = floorplan
previous_clock = place
previous_route = clock
previous_eco = route
previous_final = eco

.PHONY: FORCE outline synth floorplan place clock route eco final views equiv picture slack-gate \
  $(foreach stage,synth $(LAYOUT_STAGES) views,all-$(stage))
FORCE:

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef
TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef
VT_TAG_LVT = L
VT_TAG_RVT = R
VT_TAG_SLVT = SL
kit_liberty = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Synthesis maps to LVT and RVT only. Layout repair may add SLVT, which is held
# to 32% of the cells.
VT_LIST = LVT RVT
LAYOUT_VT_LIST = LVT RVT SLVT
CELL_LEFS = $(foreach vt,$(LAYOUT_VT_LIST),$(KIT_LEF)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
LAYOUT_LIBERTY_SLOW = $(foreach vt,$(LAYOUT_VT_LIST),$(call kit_liberty,$(vt),SS))
LAYOUT_LIBERTY_FAST = $(foreach vt,$(LAYOUT_VT_LIST),$(call kit_liberty,$(vt),FF))
LAYOUT_LIBERTY_TYPICAL = $(foreach vt,$(LAYOUT_VT_LIST),$(call kit_liberty,$(vt),TT))

# A speed grade builds its own tree with its own design descriptions, period
# and settings (flow/grade.mk).
include flow/grade.mk

# Timing checks of finished layouts (flat timing, two tiles, the hand-off's
# timing model) run at TIMING_PERIOD, in ps, by default the period that the
# layouts were built to. No stage hashes it, so a layout can be timed at a
# slower rate without being built again.
TIMING_PERIOD ?= $(or $(CORE_PERIOD),714)

# sources: each level's RTL is the file list of its design description
PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL = $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)$(DESIGN_SUFFIX).json 2>/dev/null)
$(foreach block,$(BLOCKS),$(eval RTL_$(block) ?= $(or $(call design_files,$(block)),$(RTL))))
SDC_cre_lane ?= constraints/cre_lane.sdc
SDC_cre_link ?= constraints/cre_link.sdc
SDC_cre ?= constraints/cre.sdc
MONITOR_LEF ?= macros/droop_temp_monitor.lef

# macros of each level; the kit's SRAMs have a typical view only, which
# serves every corner with the SDC's derates
MACRO_LEFS_cre_lane = $(KIT_LEF)/fakeram_256x64.lef
MACRO_LIBERTY_cre_lane = $(KIT_LIB)/fakeram_256x64.lib
MACRO_LEFS_cre_link = $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef
MACRO_LIBERTY_cre_link = $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_128x64.lib
MACRO_LEFS_cre = $(MONITOR_LEF)
MACRO_LIBERTY_cre = macros/droop_temp_monitor_ss.lib
MACRO_LIBERTY_FAST_cre = macros/droop_temp_monitor_ff.lib
MACRO_LIBERTY_TYPICAL_cre = macros/droop_temp_monitor_tt.lib
BLACKBOXES_cre = $(PARTITIONS)
$(foreach block,$(PARTITIONS),$(eval MACRO_LIBERTY_FAST_$(block) = $(MACRO_LIBERTY_$(block))))
$(foreach block,$(PARTITIONS),$(eval MACRO_LIBERTY_TYPICAL_$(block) = $(MACRO_LIBERTY_$(block))))

# The top places the partitions by their views. These come from the routed
# partitions; VIEWS_STAGE=place lets the top start from placed ones.
VIEWS_STAGE ?= final
VIEW_CORNERS = ss tt ff
VIEWS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))
# The top's final stage merges the partitions' GDS views into its own, so
# those are inputs of that stage too: a partition can change cells without
# changing its LEF or timing views.
VIEW_GDS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block).gds)

include tools/tools.mk
-include murphi/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/flat.mk
-include scripts/clock.mk

SDC = $(SDC_$(BLOCK))

# Flow files that every stage reads, and those of one stage.
COMMON_FLOW = flow/lib/setup.tcl flow/lib/plan.tcl flow/lib/report.tcl flow/lib/checks.tcl \
  $(wildcard flow/$(BLOCK)/*.tcl)
STAGE_FLOW_floorplan = flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/partition_grid.tcl
STAGE_FLOW_place = flow/lib/place.tcl flow/lib/scan.tcl
STAGE_FLOW_clock = flow/lib/clock.tcl
STAGE_FLOW_route = flow/lib/route.tcl
STAGE_FLOW_eco = flow/lib/eco.tcl
STAGE_FLOW_final = flow/lib/final.tcl flow/lib/gds.py
STAGE_FLOW_views = flow/lib/views.tcl

# LAYOUT_RESULTS puts a stage's results into another build tree (an ECO's),
# and LAYOUT_BUILD reads the plan and the partitions' views from that tree.
LAYOUT_ENVIRONMENT = BLOCK=$(BLOCK) FLOW=$(abspath flow) RESULTS=$(abspath $(or $(LAYOUT_RESULTS),$(BUILD)/$(BLOCK))) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SIGNOFF_MODE=func SDC=$(abspath $(SDC)) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CELL_GDS="$(CELL_GDS)" \
  LIBERTY_SLOW="$(LAYOUT_LIBERTY_SLOW)" LIBERTY_FAST="$(LAYOUT_LIBERTY_FAST)" \
  LIBERTY_TYPICAL="$(LAYOUT_LIBERTY_TYPICAL)" \
  MACRO_LEFS="$(abspath $(MACRO_LEFS_$(BLOCK)))" \
  MACRO_LIBERTY_SLOW="$(abspath $(MACRO_LIBERTY_$(BLOCK)))" \
  MACRO_LIBERTY_FAST="$(abspath $(MACRO_LIBERTY_FAST_$(BLOCK)))" \
  MACRO_LIBERTY_TYPICAL="$(abspath $(MACRO_LIBERTY_TYPICAL_$(BLOCK)))" \
  PARTITIONS="$(if $(BLACKBOXES_$(BLOCK)),$(PARTITIONS))" BUILD=$(abspath $(or $(LAYOUT_BUILD),$(BUILD)))

# A stage runs again only when the content of its inputs changes. Each stage
# keeps a hash of its inputs and settings, rewritten only when it differs.
# The scratch name is per process, so that runs of two levels side by side
# can both check the netlists that the outline reads.
define hash_inputs
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { echo "$(2)"; sha256sum $(1); } | sha256sum > $$next; \
	  if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; echo "$(@D): inputs changed"; fi
endef

# Tile outline: the die and lane widths follow from every level's netlist.
OUTLINE = $(BUILD)/plan/outline.tcl
OUTLINE_LEFS = $(CELL_LEFS) $(foreach block,$(BLOCKS),$(MACRO_LEFS_$(block)))
ifndef GRADE
$(OUTLINE): $(foreach block,$(BLOCKS),$(BUILD)/$(block)/synth/$(block).v) flow/lib/outline.tcl \
  flow/lib/plan.tcl $(foreach block,$(BLOCKS),flow/$(block)/setup.tcl)
	@mkdir -p $(@D)
	tclsh flow/lib/outline.tcl $@ flow $(filter %.v,$^) $(OUTLINE_LEFS)
endif
outline: $(OUTLINE)

# $(1) block, $(2) stage
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(BUILD)/$(1)/$(previous_$(2))/$(1).$(if $(filter floorplan,$(2)),v,odb) \
  $(if $(filter floorplan,$(2)),$(OUTLINE)) \
  $(if $(and $(filter floorplan place clock route eco,$(2)),$(BLACKBOXES_$(1))),$(VIEWS)) \
  $(if $(and $(filter final,$(2)),$(BLACKBOXES_$(1))),$(VIEW_GDS)) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(MACRO_LEFS_$(1)) $$(COMMON_FLOW) $$(STAGE_FLOW_$(2)) $$(GRADE_FLOW),$$(strip $$(LAYOUT_VT_LIST) $$(THREADS) $$(GRADE_SETTINGS)))
$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call run_layout,$(2))
$(BUILD)/$(1)/$(2)/$(1).png: $(BUILD)/$(1)/$(2)/$(1).odb
	$$(run_picture)
$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1).odb $(BUILD)/$(1)/$(2)/$(1).png
endef

define block_rules
$(BUILD)/$(1)/%: BLOCK = $(1)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call hash_inputs,$$(RTL_$(1)) $$(SDC) $$(MACRO_LIBERTY_$(1)) tools/synth.tcl,$$(VT_LIST) $$(DONT_USE_CELLS) $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1))$$(if $$(GRADE_SETTINGS), $$(GRADE_SETTINGS)))
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(run_synthesis)

# views for the level above, one corner a session
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/$(VIEWS_STAGE)/$(1).odb FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(COMMON_FLOW) $$(STAGE_FLOW_views) $$(GRADE_FLOW),$$(strip $$(VIEW_CORNERS) $$(GRADE_SETTINGS)))
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sha
	$$(call run_views)
$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/views/$(1).lef
$(1)-views: $(BUILD)/$(1)/views/$(1).lef

$(1)-equiv: BLOCK = $(1)
$(1)-equiv: $(BUILD)/$(1)/synth/$(1).v
	$$(run_equivalence)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))
$(foreach block,$(BLOCKS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(block),$(stage)))))

# one block: make route BLOCK=cre_lane
synth floorplan place clock route eco final views equiv: %: $(BLOCK)-%

# every level, partitions first
$(foreach stage,synth $(LAYOUT_STAGES) views,$(eval all-$(stage): $(foreach block,$(BLOCKS),$(block)-$(stage))))

# picture of the level's latest stage
picture:
	@stage=$$(for stage in $(LAYOUT_STAGES); do [ -f $(BUILD)/$(BLOCK)/$$stage/$(BLOCK).odb ] && echo $$stage; done | tail -1); \
	  test -n "$$stage" || { echo "picture: $(BLOCK) has no layout yet"; exit 1; }; \
	  $(MAKE) --no-print-directory $(BUILD)/$(BLOCK)/$$stage/$(BLOCK).png

# Negative slack of each level's latest stage, or of STAGE when it is given on
# the command line, needs its row in signoff/pending. The includes set STAGE
# by default, so only a STAGE from the command line or environment counts.
SLACK_STAGES = $(if $(filter command line environment,$(origin STAGE)),$(STAGE),$(LAYOUT_STAGES))
slack-gate:
	@tclsh flow/lib/slack_gate.tcl $(BUILD) signoff/pending "$(BLOCKS)" "$(SLACK_STAGES)"

-include ci.mk
include flow/handoff.mk
# Release 1.1's routed-database ECO and release 1.2's spare and metal-only
# ECOs (eco/eco.mk, eco/spares.mk) are no longer part of the build; they run
# at commit 184ac1b (README).
include eco/rtl.mk
include flow/power.mk
include flow/fix.mk
