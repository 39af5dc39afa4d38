# ==========================================================================
# isolation.mk
# Return isolation ECO on the routed layout of release 1.0
# ==========================================================================

ISOLATION_BUILD   := build/$(FLOW_BLOCK)_isolation
ISOLATION_SIGNOFF := build/signoff/$(FLOW_BLOCK)_isolation
ISOLATION_CHECKS  := build/checks_isolation
ISOLATION_STAGE    = FLOW_BUILD=$(ISOLATION_BUILD) ECO_RELEASE_BUILD=$(BUILD) $(STAGE)

.PHONY: isolation-source isolation-synth isolation isolation-handoff isolation-checks isolation-signoff

# ==========================================================================
# Patched RTL and its synthesis
# ==========================================================================

isolation-source:
	ISOLATION_BUILD=$(ISOLATION_BUILD) eco/isolation/apply.sh

# The copy follows from the release's RTL and the patch alone
isolation-synth: isolation-source
	$(ISOLATION_STAGE) 8_0_synth yosys eco/isolation/synth.tcl eco/isolation/rtl.patch flow/stages/1_synth.tcl \
	    $(SETUP) flow/lib/yosys.tcl $(RTL)

# ==========================================================================
# ECO, fill and final views
# ==========================================================================

isolation: isolation-synth eco
	$(ISOLATION_STAGE) 8_1_isolation_place openroad eco/isolation/place.tcl eco/isolation/cones.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl flow/lib/fanout_tree.tcl \
	    $(ISOLATION_BUILD)/1_synth.v $(BUILD)/5_7_hold_eco.odb $(BUILD)/5_7_hold_eco.spef
	$(ISOLATION_STAGE) 8_2_isolation_route openroad eco/isolation/route.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl flow/lib/route_hazards.tcl flow/stages/extract.tcl \
	    $(ISOLATION_BUILD)/8_1_isolation_place.odb $(ISOLATION_BUILD)/8_1_isolation_place.changed_nets.txt \
	    $(BUILD)/5_7_hold_eco.spef
	$(ISOLATION_STAGE) 8_3_isolation_setup openroad eco/isolation/setup.tcl $(BACKEND) $(SDC) flow/lib/eco.tcl \
	    $(ISOLATION_BUILD)/8_2_isolation_route.odb $(ISOLATION_BUILD)/8_2_isolation_route.spef
	$(ISOLATION_STAGE) 8_4_isolation_slew openroad eco/isolation/slew.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl flow/lib/route_hazards.tcl flow/stages/extract.tcl \
	    $(ISOLATION_BUILD)/8_3_isolation_setup.odb $(ISOLATION_BUILD)/8_2_isolation_route.spef
	$(ISOLATION_STAGE) 6_1_fill openroad eco/isolation/fill.tcl $(BACKEND) \
	    $(ISOLATION_BUILD)/8_4_isolation_slew.odb
	$(ISOLATION_STAGE) 6_2_final openroad flow/stages/6_2_final.tcl $(BACKEND) \
	    flow/gds_pins.py flow/layout_final_image.py $(ISOLATION_BUILD)/6_1_fill.odb

isolation-handoff: isolation
	$(MAKE) handoff-views FLOW_BUILD=$(ISOLATION_BUILD)

isolation-checks:
	$(MAKE) own-checks FLOW_BUILD=$(ISOLATION_BUILD) CHECK_OUT=$(ISOLATION_CHECKS) CHECK_SIGNOFF=$(ISOLATION_SIGNOFF) \
	    RESET_X_RTL=$(ISOLATION_BUILD)/source/rtl

# ==========================================================================
# Sign-off
# ==========================================================================

isolation-signoff: isolation
	status=0; \
	signoff run signoff/$(FLOW_BLOCK)_isolation.toml -j $(SIGNOFF_JOBS) --out $(ISOLATION_SIGNOFF) --record || status=1; \
	FLOW_BUILD=$(ISOLATION_BUILD) FLOW_STAGE=final FLOW_PARASITICS=$(ISOLATION_SIGNOFF)/parasitics/SS.spef \
	    $(STAGE) final_scan_enable openroad flow/stages/report_scan_enable.tcl $(OPENROAD) flow/lib/backend.tcl $(SDC) \
	    $(ISOLATION_BUILD)/final.odb $(ISOLATION_SIGNOFF)/parasitics/SS.spef || status=1; \
	$(MAKE) isolation-handoff || status=1; \
	$(MAKE) isolation-checks || status=1; \
	exit $$status
