# ==========================================================================
# backend.mk
# Clock tree, routing, final views and sign-off of slothbear_ldb
# ==========================================================================

BACKEND       := $(OPENROAD) flow/lib/backend.tcl
CLOCK         := $(BLOCK)/clock.tcl
SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT   ?= build/signoff/$(FLOW_BLOCK)

.PHONY: cts route eco final gds handoff handoff-views signoff signoff-release feed-points

# ==========================================================================
# Clock tree and repair
# ==========================================================================

cts: place
	$(STAGE) 4_1_cts openroad flow/stages/4_1_cts.tcl $(BACKEND) $(SDC) $(CLOCK) \
	    $(BUILD)/3_5_place_dp.odb
	$(STAGE) 4_2_cts_setup openroad flow/stages/4_2_cts_setup.tcl $(BACKEND) $(SDC) $(CLOCK) \
	    $(BUILD)/4_1_cts.odb
	$(STAGE) 4_2_cts_repair openroad flow/stages/4_2_cts_repair.tcl $(BACKEND) $(SDC) $(CLOCK) \
	    $(BUILD)/4_2_cts_setup.odb
	$(call scan_enable_report,4_2_cts_repair,placement)

# ==========================================================================
# Routing
# ==========================================================================

route: cts
	$(STAGE) 5_1_grt openroad flow/stages/5_1_grt.tcl $(BACKEND) $(SDC) \
	    $(BUILD)/4_2_cts_repair.odb
	$(call scan_enable_report,5_1_grt,global)
	$(STAGE) 5_2_drt openroad flow/stages/5_2_drt.tcl $(BACKEND) $(SDC) \
	    $(BUILD)/5_1_grt.odb

# ==========================================================================
# ECO round on the extracted routed layout
# ==========================================================================

eco: route
	$(STAGE) 5_3_eco openroad flow/stages/5_3_eco.tcl $(BACKEND) $(SDC) $(BLOCK)/eco.tcl \
	    flow/lib/eco.tcl flow/stages/extract.tcl $(BUILD)/5_2_drt.odb
	$(call scan_enable_report,5_2_drt,$(BUILD)/5_2_drt.spef)
	$(STAGE) 5_4_shift_hold openroad flow/stages/5_4_shift_hold.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef
	$(STAGE) 5_5_repair openroad flow/stages/5_5_repair.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl flow/stages/extract.tcl $(BUILD)/5_4_shift_hold.odb $(BUILD)/5_3_eco.spef
	$(call scan_enable_report,5_5_repair,$(BUILD)/5_5_repair.spef)
	$(STAGE) 5_6_vt_swap openroad flow/stages/5_6_vt_swap.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl $(BUILD)/5_5_repair.odb $(BUILD)/5_5_repair.spef
	$(STAGE) 5_7_hold_eco openroad flow/stages/5_7_hold_eco.tcl $(BACKEND) $(SDC) \
	    flow/lib/eco.tcl flow/lib/route_hazards.tcl flow/stages/extract.tcl $(BUILD)/5_6_vt_swap.odb

# ==========================================================================
# Fill, final database and GDS
# ==========================================================================

final: eco
	$(STAGE) 6_1_fill openroad flow/stages/6_1_fill.tcl $(BACKEND) \
	    $(BUILD)/5_7_hold_eco.odb
	$(STAGE) 6_2_final openroad flow/stages/6_2_final.tcl $(BACKEND) \
	    flow/gds_pins.py flow/layout_final_image.py $(BUILD)/6_1_fill.odb

gds: final

# ==========================================================================
# Hand-off views
# ==========================================================================

handoff: final
	$(MAKE) handoff-views

# Each mode's SDC and each corner's timing model are written in sessions
# of their own, the two modes of a corner side by side. The views are
# written from the final database of FLOW_BUILD, release or ECO.
handoff-views:
	$(STAGE) 7_1_extract openroad flow/stages/7_1_extract.tcl $(OPENROAD) flow/stages/extract.tcl \
	    $(BUILD)/final.odb
	for corner in slow typical fast; do \
	    spef=$(BUILD)/handoff/$(FLOW_BLOCK)_$$corner.spef; \
	    FLOW_MODE=func FLOW_CORNER=$$corner $(STAGE) 7_2_sdc_func_$$corner openroad flow/stages/7_2_sdc.tcl \
	        $(OPENROAD) $(SDC) $(BUILD)/final.odb $$spef & func=$$!; \
	    FLOW_MODE=shift FLOW_CORNER=$$corner $(STAGE) 7_2_sdc_shift_$$corner openroad flow/stages/7_2_sdc.tcl \
	        $(OPENROAD) $(SDC) $(BUILD)/final.odb $$spef || exit 1; \
	    wait $$func || exit 1; \
	    FLOW_CORNER=$$corner $(STAGE) 7_3_model_$$corner openroad flow/stages/7_3_model.tcl \
	        $(OPENROAD) $(BUILD)/final.odb $$spef $(BUILD)/handoff/func_$$corner.sdc || exit 1; \
	done
	$(STAGE) 7_4_views openroad flow/stages/7_4_views.tcl $(OPENROAD) \
	    $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/6_final.v

# ==========================================================================
# Sign-off
# ==========================================================================

# The sign-off command, the hand-off views and the project's own checks
# all run on the final layout; the target fails if any of them fails.
# Release 1.0 is judged on idle power with the buses held while invalid,
# the condition of its integration notes.
signoff-release: final
	status=0; \
	signoff run signoff/$(FLOW_BLOCK).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --record || status=1; \
	$(call scan_enable_report,final,$(SIGNOFF_OUT)/parasitics/SS.spef) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks IDLE_POWER_CASES=held || status=1; \
	exit $$status

# Release 1.0, then the isolation ECO on its layout, each signed off
signoff:
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) isolation-signoff || status=1; \
	exit $$status

# Feed points of the IR-drop check, from the final database's M7 straps;
# the generated file is committed
feed-points: final
	FEED_DATABASE=$(BUILD)/final.odb FEED_OUTPUT=signoff/$(FLOW_BLOCK).sources.toml \
	    openroad -no_init -no_splash -exit flow/power_sources.tcl
