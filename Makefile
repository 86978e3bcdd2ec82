# fagersta-cre: synthesis and layout of cre_lane, cre_link and the top cre

THREADS ?= 4
BUILD ?= build
BLOCK ?= cre_lane
PARTITIONS = cre_lane cre_link
BLOCKS = $(PARTITIONS) cre

.PHONY: FORCE all-synth all-floorplan all-place synth floorplan place abstract picture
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
LAYOUT_LIBERTY = $(foreach vt,$(LAYOUT_VT_LIST),$(call kit_liberty,$(vt),SS))

# sources
PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL = $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
$(foreach block,$(BLOCKS),$(eval RTL_$(block) ?= $(RTL)))
SDC_cre_lane ?= constraints/cre_lane.sdc
SDC_cre_link ?= constraints/cre_link.sdc
SDC_cre ?= constraints/cre.sdc
MONITOR_LEF ?= macros/droop_temp_monitor.lef
MONITOR_LIBERTY ?= macros/droop_temp_monitor_ss.lib

# macros of each level
MACRO_LEFS_cre_lane = $(KIT_LEF)/fakeram_256x64.lef
MACRO_LIBERTY_cre_lane = $(KIT_LIB)/fakeram_256x64.lib
MACRO_LEFS_cre_link = $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef
MACRO_LIBERTY_cre_link = $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_128x64.lib
MACRO_LEFS_cre = $(MONITOR_LEF)
MACRO_LIBERTY_cre = $(MONITOR_LIBERTY)
BLACKBOXES_cre = $(PARTITIONS)

# The top places the partitions by the abstracts of their placed layouts.
ABSTRACTS = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef $(BUILD)/$(block)/abstract/$(block).lib)

include tools/tools.mk
-include murphi/model.mk
-include tb/bench.mk

SDC = $(SDC_$(BLOCK))
FLOW_FILES = $(wildcard flow/lib/*.tcl) $(wildcard flow/$(BLOCK)/*.tcl)
LAYOUT_ENVIRONMENT = BLOCK=$(BLOCK) FLOW=$(abspath flow) RESULTS=$(abspath $(BUILD)/$(BLOCK)) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SIGNOFF_MODE=func SDC=$(abspath $(SDC)) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBERTY="$(LAYOUT_LIBERTY)" \
  MACRO_LEFS="$(abspath $(MACRO_LEFS_$(BLOCK)))" MACRO_LIBERTY="$(abspath $(MACRO_LIBERTY_$(BLOCK)))" \
  PARTITIONS="$(if $(BLACKBOXES_$(BLOCK)),$(PARTITIONS))" BUILD=$(abspath $(BUILD))

# A stage runs again only when the content of its inputs changes. Each stage
# keeps a hash of its inputs and settings, rewritten only when it differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@D): inputs changed"; fi
endef

define block_rules
$(BUILD)/$(1)/%: BLOCK = $(1)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $(BUILD)/$(1)/floorplan/$(1).odb
$(1)-place: $(BUILD)/$(1)/place/$(1).def $(BUILD)/$(1)/place/$(1).png
$(1)-abstract: $(BUILD)/$(1)/abstract/$(1).lef

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call hash_inputs,$$(RTL_$(1)) $$(SDC) $$(MACRO_LIBERTY_$(1)) tools/synth.tcl,$$(VT_LIST) $$(DONT_USE_CELLS) $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1)))
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(run_synthesis)

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $(if $(BLACKBOXES_$(1)),$(ABSTRACTS)) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(MACRO_LEFS_$(1)) $$(FLOW_FILES),$$(LAYOUT_VT_LIST))
$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call run_layout,floorplan)

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(FLOW_FILES),$$(THREADS))
$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/inputs.sha
	$$(call run_layout,place)
$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/$(1).def
	$$(run_picture)

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/place/$(1).def
	$$(call run_layout,abstract)
$(BUILD)/$(1)/abstract/$(1).lib: $(BUILD)/$(1)/abstract/$(1).lef
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# one block: make place BLOCK=cre_lane
synth floorplan place abstract: %: $(BLOCK)-%

# every level, partitions first
all-synth: $(foreach block,$(BLOCKS),$(block)-synth)
all-floorplan: $(foreach block,$(BLOCKS),$(block)-floorplan)
all-place: $(foreach block,$(BLOCKS),$(block)-place)
