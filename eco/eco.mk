# Release 1.1: a functional ECO of cre_lane on the routed lane of release 1.0
#
# rtl/ and the flow stay as release 1.0 built them, so the base build is
# release 1.0. The ECO's RTL is a copy of rtl/ with the release's patch
# applied, and its results lie in a build tree of their own, laid out like the
# base one, so that flat timing, the two-tile run and the hand-off rules read
# it with BUILD set to that tree.

ECO_BUILD = $(BUILD)/r1.1
ECO_PATCHES = eco/1.1/rtl.patch
ECO_RTL = $(ECO_BUILD)/rtl
ECO_LANE = $(ECO_BUILD)/cre_lane
ECO_TOP = $(ECO_BUILD)/cre
ECO_START = $(BUILD)/cre_lane/final/cre_lane.odb
ECO_TOP_START = $(BUILD)/cre/final

.PHONY: eco-rtl eco-synth eco-lane eco-views eco-top eco eco-equiv eco-handoff eco-flat-timing eco-two-tile \
  eco-top-same eco-top-same-selftest eco-same-case

# patched copy of rtl/
$(ECO_BUILD)/rtl.sha: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES),)
$(ECO_RTL)/patched: $(ECO_BUILD)/rtl.sha
	@rm -rf $(ECO_RTL); mkdir -p $(ECO_RTL)
	@cp rtl/*.sv $(ECO_RTL)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_BUILD) -p1 < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rm -f $(ECO_RTL)/*.orig
	@echo "eco: $(ECO_PATCHES) applied to a copy of rtl/ in $(ECO_RTL)"
	@touch $@
eco-rtl: $(ECO_RTL)/patched

# synthesis of the patched lane, with the base lane's settings
ECO_RTL_cre_lane := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_cre_lane))
$(ECO_LANE)/%: BLOCK = cre_lane
$(ECO_LANE)/synth/cre_lane.v: RTL_cre_lane = $(ECO_RTL_cre_lane)

$(ECO_LANE)/synth/inputs.sha: $(ECO_RTL)/patched FORCE
	$(call hash_inputs,$(ECO_RTL_cre_lane) $(SDC_cre_lane) $(MACRO_LIBERTY_cre_lane) tools/synth.tcl,$(VT_LIST) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(BLACKBOXES_cre_lane))
$(ECO_LANE)/synth/cre_lane.v: $(ECO_LANE)/synth/inputs.sha
	$(run_synthesis)
eco-synth: $(ECO_LANE)/synth/cre_lane.v

# The patch: the changed registers' cones of the new netlist, cut where they
# meet nets of the routed lane. Scan is held off, as the new netlist has none.
ECO_PATCH_LIBERTY = $(LAYOUT_LIBERTY_SLOW) $(MACRO_LIBERTY_cre_lane)
ECO_STAGE_FLOW = flow/lib/functional_eco.tcl scripts/eco_patch.py

$(ECO_LANE)/%: LAYOUT_RESULTS = $(ECO_LANE)
$(ECO_LANE)/%: export ECO_BASE = $(abspath $(BUILD)/cre_lane)
$(ECO_LANE)/%: export ECO_PATCH = $(abspath $(ECO_LANE)/eco/patch.tcl)

$(ECO_LANE)/eco/inputs.sha: $(ECO_START) $(ECO_LANE)/synth/cre_lane.v $(BUILD)/cre_lane/final/cre_lane.def FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(BUILD)/cre_lane/final/cre_lane.v $(SDC) $(COMMON_FLOW) $(ECO_STAGE_FLOW),$(LAYOUT_VT_LIST) $(THREADS))
$(ECO_LANE)/eco/cre_lane.odb: $(ECO_LANE)/eco/inputs.sha
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(BUILD)/cre_lane/final/cre_lane.v --new $(ECO_LANE)/synth/cre_lane.v \
	  --liberty $(ECO_PATCH_LIBERTY) --hold scan_en=0 test_mode=0 --skip-outputs 'scan_out*' \
	  --place-def $(BUILD)/cre_lane/final/cre_lane.def --prefix eco11 --out $(@D)/patch.tcl --summary $(@D)/patch.txt
	$(call run_layout,functional_eco)

# fillers, parasitics, DEF, netlist and GDS, by the base flow's final stage
$(ECO_LANE)/final/inputs.sha: $(ECO_LANE)/eco/cre_lane.odb FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(SDC) $(COMMON_FLOW) $(STAGE_FLOW_final),$(LAYOUT_VT_LIST) $(THREADS))
$(ECO_LANE)/final/cre_lane.odb: $(ECO_LANE)/final/inputs.sha
	$(call run_layout,final)
$(ECO_LANE)/final/cre_lane.png: $(ECO_LANE)/final/cre_lane.odb
	$(run_picture)
eco-lane: $(ECO_LANE)/final/cre_lane.odb $(ECO_LANE)/final/cre_lane.png

# equivalence of the patched lane with the new RTL
eco-equiv: $(ECO_LANE)/final/cre_lane.odb
	$(ECO_MAKE) cre_lane-equiv

# views of the patched lane for the top
$(ECO_LANE)/views/inputs.sha: $(ECO_LANE)/final/cre_lane.odb FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(SDC) $(COMMON_FLOW) $(STAGE_FLOW_views),$(VIEW_CORNERS))
$(ECO_LANE)/views/cre_lane.lef: $(ECO_LANE)/views/inputs.sha
	$(call run_views)
eco-views: $(ECO_LANE)/views/cre_lane.lef

# The top keeps its own layout of the base build: its database, DEF,
# netlists and parasitics are copied, and its GDS is merged again with the
# patched lane. The link is the base build's.
ECO_TOP_COPIES = cre.odb cre.def cre.v cre_power.v cre_slow.spef cre_fast.spef report.txt slack.txt
ECO_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(abspath $(MACRO_LEFS_cre)) \
  $(abspath $(ECO_LANE)/views/cre_lane.lef $(BUILD)/cre_link/views/cre_link.lef)
ECO_TOP_GDS = $(CELL_GDS) $(abspath $(ECO_LANE)/views/cre_lane.gds $(BUILD)/cre_link/views/cre_link.gds)

$(ECO_TOP)/final/cre.odb: $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_COPIES))
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_TOP_START)/,$(ECO_TOP_COPIES)) $(@D)/
	ln -sfn ../cre_link $(ECO_BUILD)/cre_link
	ln -sfn ../plan $(ECO_BUILD)/plan

$(ECO_TOP)/final/cre.gds: $(ECO_TOP)/final/cre.odb $(ECO_LANE)/views/cre_lane.lef flow/lib/gds.py
	@echo "gds cre with the patched lane"
	@klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$(abspath $(ECO_TOP)/final/cre.def) -rd lefs="$(ECO_TOP_LEFS)" -rd cells="$(ECO_TOP_GDS)" \
	  -rd out=$(abspath $@) > $(ECO_TOP)/final/gds.log 2>&1 || { tail -20 $(ECO_TOP)/final/gds.log; exit 1; }
eco-top: $(ECO_TOP)/final/cre.gds

eco: eco-lane eco-views eco-top

# The top of release 1.1 is release 1.0's layout, so its DEF, netlists and
# parasitics must equal the base build's byte for byte. This stands in for
# the placement, pins, outline and wires of the top's [frozen] table.
ECO_TOP_SAME = cre.def cre.v cre_power.v cre_slow.spef cre_fast.spef

# $(1) folder of release 1.0's files, $(2) folder of release 1.1's, $(3) files
define eco_same
	@status=0; for file in $(3); do \
	  if cmp -s $(1)/$$file $(2)/$$file; then echo "eco-top-same: $$file equal to release 1.0's"; \
	  else echo "eco-top-same: FAIL, $(2)/$$file differs from $(1)/$$file or is missing"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-top-same: PASS"; fi; exit $$status
endef

eco-top-same: $(ECO_TOP)/final/cre.gds
	$(call eco_same,$(ECO_TOP_START),$(ECO_TOP)/final,$(ECO_TOP_SAME))

# The check must fail on two DEFs that differ and on a missing file.
eco-top-same-selftest:
	@mkdir -p $(BUILD)/checks/same/good $(BUILD)/checks/same/bad
	@cp tests/cases/floorplan_top_good.def $(BUILD)/checks/same/good/cre.def
	@cp tests/cases/floorplan_top_bad.def $(BUILD)/checks/same/bad/cre.def
	@if $(MAKE) --no-print-directory eco-same-case SAME_FILES=cre.def; then \
	  echo "eco-top-same-selftest: FAIL, two different DEFs passed"; exit 1; fi
	@if $(MAKE) --no-print-directory eco-same-case SAME_FILES=cre.v; then \
	  echo "eco-top-same-selftest: FAIL, a missing file passed"; exit 1; fi
	@echo "eco-top-same-selftest: PASS, both bad cases failed"

eco-same-case:
	$(call eco_same,$(BUILD)/checks/same/good,$(BUILD)/checks/same/bad,$(SAME_FILES))

# Targets of the base rules run on the ECO's tree with every layout of it
# taken as done, so that no base stage is remade there.
ECO_DONE = $(ECO_LANE)/final/cre_lane.odb $(ECO_LANE)/views/cre_lane.lef $(ECO_LANE)/synth/cre_lane.v \
  $(ECO_BUILD)/cre_link/final/cre_link.odb $(ECO_BUILD)/cre_link/views/cre_link.lef $(ECO_BUILD)/cre_link/synth/cre_link.v \
  $(ECO_TOP)/final/cre.odb $(ECO_BUILD)/cre/synth/cre.v
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_cre_lane="$(ECO_RTL_cre_lane)" \
  $(foreach file,$(ECO_DONE),-o $(file))

# Hand-off views, flat timing and the two-tile run of the release. Under
# make's -o the hand-off copies would not follow a new layout, so the
# release's hand-off folder is emptied first.
eco-handoff: eco
	rm -rf $(ECO_BUILD)/handoff
	$(ECO_MAKE) handoff

eco-flat-timing: eco
	$(ECO_MAKE) flat-timing

eco-two-tile: eco
	$(ECO_MAKE) two-tile
