# Release 1.2: spare cells at every level of release 1.1, and the metal-only
# ECO run on release 1.0's lane
#
# Release 1.2 lies in a build tree of its own, laid out like the base one.
# Each level's spare stage starts from the routed level of release 1.1: the
# patched lane, the base link and the top's copy of the base top.

SPARE_BUILD = $(BUILD)/r1.2
SPARE_PLAN = eco/1.2/spares.tcl
SPARE_STAGE_FLOW = flow/lib/spares.tcl $(SPARE_PLAN)
SPARE_BASE_cre_lane = $(ECO_LANE)
SPARE_BASE_cre_link = $(BUILD)/cre_link
SPARE_BASE_cre = $(ECO_TOP)
SPARE_VIEWS = $(foreach block,$(PARTITIONS),$(SPARE_BUILD)/$(block)/views/$(block).lef)

.PHONY: spares spares-lane spares-link spares-top spares-equiv spares-handoff spares-flat-timing spares-two-tile

# $(1) build tree, $(2) level, $(3) folder of the start's routed level
define spare_rules
$(1)/$(2)/%: BLOCK = $(2)
$(1)/$(2)/%: LAYOUT_RESULTS = $(1)/$(2)
$(1)/$(2)/%: LAYOUT_BUILD = $(1)
$(1)/$(2)/%: export SPARE_BASE = $(abspath $(3))
$(1)/$(2)/%: export SPARE_PLAN = $(abspath $(SPARE_PLAN))

$(1)/$(2)/eco/inputs.sha: $(3)/final/$(2).odb $(if $(filter cre,$(2)),$(SPARE_VIEWS)) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(COMMON_FLOW) $$(SPARE_STAGE_FLOW),$$(LAYOUT_VT_LIST) $$(THREADS))
$(1)/$(2)/eco/$(2).odb: $(1)/$(2)/eco/inputs.sha | $(1)/plan
	$$(call run_layout,spares)

# The top's final stage merges the partitions' GDS views, so they are its
# inputs too, as in the base flow.
$(1)/$(2)/final/inputs.sha: $(1)/$(2)/eco/$(2).odb \
  $(if $(filter cre,$(2)),$(foreach block,$(PARTITIONS),$(1)/$(block)/views/$(block).gds)) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(COMMON_FLOW) $$(STAGE_FLOW_final),$$(LAYOUT_VT_LIST) $$(THREADS))
$(1)/$(2)/final/$(2).odb: $(1)/$(2)/final/inputs.sha
	$$(call run_layout,final)
$(1)/$(2)/final/$(2).png: $(1)/$(2)/final/$(2).odb
	$$(run_picture)
endef
$(foreach block,$(BLOCKS),$(eval $(call spare_rules,$(SPARE_BUILD),$(block),$(SPARE_BASE_$(block)))))

# views of the partitions for the top
define spare_view_rules
$(SPARE_BUILD)/$(1)/views/inputs.sha: $(SPARE_BUILD)/$(1)/final/$(1).odb FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^) $$(SDC) $$(COMMON_FLOW) $$(STAGE_FLOW_views),$$(VIEW_CORNERS))
$(SPARE_BUILD)/$(1)/views/$(1).lef: $(SPARE_BUILD)/$(1)/views/inputs.sha
	$$(call run_views)
endef
$(foreach block,$(PARTITIONS),$(eval $(call spare_view_rules,$(block))))

spares-lane: $(SPARE_BUILD)/cre_lane/views/cre_lane.lef $(SPARE_BUILD)/cre_lane/final/cre_lane.png
spares-link: $(SPARE_BUILD)/cre_link/views/cre_link.lef $(SPARE_BUILD)/cre_link/final/cre_link.png
spares-top: $(SPARE_BUILD)/cre/final/cre.odb $(SPARE_BUILD)/cre/final/cre.png
spares: spares-lane spares-link spares-top

# The trees share the base build's outline.
$(SPARE_BUILD)/plan:
	@mkdir -p $(@D)
	ln -sfn ../plan $@

# Metal-only ECO run: release 1.1's change made with spares and metal alone
# on release 1.0's lane, with the same spare plan inserted by the same stage.
# The lane with spares lies in $(METAL_BUILD)/spared, the changed lane in
# $(METAL_BUILD)/cre_lane.
METAL_BUILD = $(BUILD)/metal
METAL_START = $(METAL_BUILD)/spared
METAL_LANE = $(METAL_BUILD)/cre_lane
METAL_STAGE_FLOW = flow/lib/metal_eco.tcl $(SPARE_PLAN) scripts/eco_patch.py

$(eval $(call spare_rules,$(METAL_START),cre_lane,$(BUILD)/cre_lane))

$(METAL_START)/plan $(METAL_BUILD)/plan:
	@mkdir -p $(@D)
	ln -sfn $(if $(filter $(METAL_START)/plan,$@),../../plan,../plan) $@

$(METAL_LANE)/%: BLOCK = cre_lane
$(METAL_LANE)/%: LAYOUT_RESULTS = $(METAL_LANE)
$(METAL_LANE)/%: LAYOUT_BUILD = $(METAL_BUILD)
$(METAL_LANE)/%: export METAL_BASE = $(abspath $(METAL_START)/cre_lane)
$(METAL_LANE)/%: export SPARE_PLAN := $(abspath $(SPARE_PLAN))
$(METAL_LANE)/%: export ECO_PATCH = $(abspath $(METAL_LANE)/eco/patch.tcl)

# The patch is found as in release 1.1, with the spares left out of the old
# netlist, since they have no function.
$(METAL_LANE)/eco/inputs.sha: $(METAL_START)/cre_lane/final/cre_lane.odb $(ECO_LANE)/synth/cre_lane.v FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(SDC) $(COMMON_FLOW) $(METAL_STAGE_FLOW),$(LAYOUT_VT_LIST) $(THREADS))
$(METAL_LANE)/eco/cre_lane.odb: $(METAL_LANE)/eco/inputs.sha | $(METAL_BUILD)/plan
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(METAL_START)/cre_lane/final/cre_lane.v --new $(ECO_LANE)/synth/cre_lane.v \
	  --liberty $(ECO_PATCH_LIBERTY) --hold scan_en=0 test_mode=0 --skip-outputs 'scan_out*' --spares 'spare_*' \
	  --place-def $(METAL_START)/cre_lane/final/cre_lane.def --prefix eco11 --out $(@D)/patch.tcl --summary $(@D)/patch.txt
	$(call run_layout,metal_eco)

$(METAL_LANE)/final/inputs.sha: $(METAL_LANE)/eco/cre_lane.odb FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(SDC) $(COMMON_FLOW) $(STAGE_FLOW_final),$(LAYOUT_VT_LIST) $(THREADS))
$(METAL_LANE)/final/cre_lane.odb: $(METAL_LANE)/final/inputs.sha
	$(call run_layout,final)
$(METAL_LANE)/final/cre_lane.png: $(METAL_LANE)/final/cre_lane.odb
	$(run_picture)

# Layers of the GDS that differ between the lane with spares and the changed
# lane: the masks that the change needs.
$(METAL_LANE)/final/masks.txt: $(METAL_LANE)/final/cre_lane.odb scripts/mask_diff.py
	klayout -b -r scripts/mask_diff.py -rd before=$(METAL_START)/cre_lane/final/cre_lane.gds \
	  -rd after=$(METAL_LANE)/final/cre_lane.gds -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp > $@.next
	mv $@.next $@
	cat $@

.PHONY: metal-eco metal-equiv metal-masks-selftest
metal-eco: $(METAL_LANE)/final/cre_lane.png $(METAL_LANE)/final/masks.txt

# The mask comparison must fail where cells changed: the lane of release 1.0
# against the same lane with spares inserted.
metal-masks-selftest: $(METAL_START)/cre_lane/final/cre_lane.odb
	@if klayout -b -r scripts/mask_diff.py -rd before=$(BUILD)/cre_lane/final/cre_lane.gds \
	  -rd after=$(METAL_START)/cre_lane/final/cre_lane.gds -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  > $(METAL_BUILD)/masks-selftest.txt; then \
	  echo "metal-masks-selftest: FAIL, added cells passed as a metal-only change"; exit 1; fi
	@tail -1 $(METAL_BUILD)/masks-selftest.txt
	@echo "metal-masks-selftest: PASS, the comparison fails on added cells"

# Targets of the base rules run on release 1.2's tree with every layout of it
# taken as done, as for release 1.1. Each level's synthesis is its release
# 1.1 netlist, since the spares add no function.
SPARE_SYNTH_cre_lane = ../../r1.1/cre_lane/synth
SPARE_SYNTH_cre_link = ../../cre_link/synth
SPARE_SYNTH_cre = ../../cre/synth
SPARE_DONE = $(foreach block,$(BLOCKS),$(SPARE_BUILD)/$(block)/final/$(block).odb $(SPARE_BUILD)/$(block)/synth/$(block).v) \
  $(SPARE_VIEWS)
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL_cre_lane="$(ECO_RTL_cre_lane)" \
  $(foreach file,$(SPARE_DONE),-o $(file))

.PHONY: spares-links
spares-links: spares
	$(foreach block,$(BLOCKS),ln -sfn $(SPARE_SYNTH_$(block)) $(SPARE_BUILD)/$(block)/synth &&) true
	ln -sfn ../r1.1/rtl $(SPARE_BUILD)/rtl

spares-equiv: spares-links eco-rtl
	$(foreach block,$(BLOCKS),$(SPARE_MAKE) $(block)-equiv &&) true

# The hand-off of release 1.2 carries each level's spare list. Under make's
# -o the hand-off copies would not follow a new layout, so the folder is
# emptied first.
spares-handoff: spares-links
	rm -rf $(SPARE_BUILD)/handoff
	$(SPARE_MAKE) handoff
	$(foreach block,$(BLOCKS),cp $(SPARE_BUILD)/$(block)/eco/spares.csv $(SPARE_BUILD)/handoff/$(block)/$(block)_spares.csv &&) true

spares-flat-timing: spares-links
	$(SPARE_MAKE) flat-timing

spares-two-tile: spares-links
	$(SPARE_MAKE) two-tile

# the metal-only run's tree, for the base rules
METAL_DONE = $(METAL_LANE)/final/cre_lane.odb $(METAL_LANE)/synth/cre_lane.v
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) RTL_cre_lane="$(ECO_RTL_cre_lane)" \
  $(foreach file,$(METAL_DONE),-o $(file))

metal-equiv: metal-eco eco-rtl
	ln -sfn ../../r1.1/cre_lane/synth $(METAL_LANE)/synth
	$(METAL_MAKE) cre_lane-equiv
