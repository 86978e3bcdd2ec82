# Release 1.1's RTL tree, on which every later release builds
#
# A copy of rtl/ with release 1.1's patch. Releases 2.0 and 2.1 take it
# with their own patches (flow/grade.mk, flow/power.mk), and release 2.3
# takes release 2.1's (flow/fix.mk).

ECO_BUILD = $(BUILD)/r1.1
ECO_PATCHES = eco/1.1/rtl.patch
ECO_RTL = $(ECO_BUILD)/rtl

.PHONY: eco-rtl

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
