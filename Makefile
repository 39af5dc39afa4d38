# ==========================================================================
# Makefile
# Flow, model and testbench entry points of slothbear_ldb
# ==========================================================================

export FLOW_BLOCK ?= slothbear_ldb
export FLOW_BUILD ?= build/$(FLOW_BLOCK)

BUILD     := $(FLOW_BUILD)
BLOCK     := flow/$(FLOW_BLOCK)
STAGE     := flow/stage.sh
SETUP     := $(BLOCK)/setup.tcl
RTL       := rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
SDC       := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
OPENROAD  := $(SETUP) flow/lib/openroad.tcl

.PHONY: synth floorplan global-place place congestion ci-flow ci model bench

# Scan enable slew of a stage database on the given parasitics
scan_enable_report = FLOW_STAGE=$1 FLOW_PARASITICS=$2 $(STAGE) $1_scan_enable openroad \
    flow/stages/report_scan_enable.tcl $(OPENROAD) flow/lib/backend.tcl $(SDC) $(BUILD)/$1.odb \
    $(filter-out placement global,$2)

# ==========================================================================
# Flow stages
# ==========================================================================

# The hierarchical count runs beside the flat synthesis
synth:
	$(STAGE) 1_count yosys flow/stages/1_count.tcl $(SETUP) flow/lib/yosys.tcl $(RTL) & count=$$!; \
	$(STAGE) 1_synth yosys flow/stages/1_synth.tcl $(SETUP) flow/lib/yosys.tcl $(RTL) && wait $$count

floorplan: synth
	$(STAGE) 2_1_scan openroad flow/stages/2_1_scan.tcl $(OPENROAD) flow/lib/scan.tcl \
	    $(BUILD)/1_synth.v
	$(STAGE) 2_2_floorplan openroad flow/stages/2_2_floorplan.tcl $(OPENROAD) \
	    $(BLOCK)/floorplan.tcl $(BLOCK)/pins.tcl $(BUILD)/2_1_scan.odb $(BUILD)/reports/synth_modules.txt
	$(STAGE) 2_3_pdn openroad flow/stages/2_3_pdn.tcl $(OPENROAD) $(BLOCK)/pdn.tcl \
	    $(BUILD)/2_2_floorplan.odb

global-place: floorplan
	$(STAGE) 3_1_place_io openroad flow/stages/3_1_place_io.tcl $(OPENROAD) $(BLOCK)/pins.tcl \
	    $(BUILD)/2_3_pdn.odb
	$(STAGE) 3_2_scan_chains openroad flow/stages/3_2_scan_chains.tcl $(OPENROAD) flow/lib/scan.tcl \
	    $(BUILD)/3_1_place_io.odb
	$(STAGE) 3_3_place_gp openroad flow/stages/3_3_place_gp.tcl $(OPENROAD) $(SDC) \
	    $(BUILD)/3_2_scan_chains.odb

place: global-place
	$(STAGE) 3_4_resizer openroad flow/stages/3_4_resizer.tcl $(OPENROAD) flow/lib/fanout_tree.tcl $(SDC) \
	    $(BUILD)/3_3_place_gp.odb
	$(STAGE) 3_5_place_dp openroad flow/stages/3_5_place_dp.tcl $(OPENROAD) $(SDC) flow/layout_image.py \
	    $(BUILD)/3_4_resizer.odb
	FLOW_STAGE=3_5_place_dp FLOW_MODE=func $(STAGE) 3_5_timing_func openroad flow/stages/report_timing.tcl \
	    $(OPENROAD) $(SDC) $(BUILD)/3_5_place_dp.odb & func=$$!; \
	FLOW_STAGE=3_5_place_dp FLOW_MODE=shift $(STAGE) 3_5_timing_shift openroad flow/stages/report_timing.tcl \
	    $(OPENROAD) $(SDC) $(BUILD)/3_5_place_dp.odb && wait $$func
	$(call scan_enable_report,3_5_place_dp,placement)

# A trial global route of the placed design, for its congestion
congestion: place
	$(STAGE) 3_5_congestion openroad flow/stages/report_congestion.tcl $(OPENROAD) $(BUILD)/3_5_place_dp.odb

# ==========================================================================
# Checks
# ==========================================================================

# Constraints of both modes, supply connections, then floorplan and scan
ci-flow: global-place
	FLOW_MODE=func $(STAGE) check_constraints_func openroad flow/checks/check_constraints.tcl \
	    $(OPENROAD) $(SDC) $(BUILD)/3_3_place_gp.odb
	FLOW_MODE=shift $(STAGE) check_constraints_shift openroad flow/checks/check_constraints.tcl \
	    $(OPENROAD) $(SDC) $(BUILD)/3_3_place_gp.odb
	$(STAGE) check_floorplan openroad flow/checks/check_floorplan.tcl $(OPENROAD) $(BLOCK)/floorplan.tcl \
	    $(BUILD)/3_3_place_gp.odb $(BUILD)/scan_chains.txt $(BUILD)/reports/floorplan_derivation.txt

ci:
	scripts/ci.sh

# ==========================================================================
# Model and testbench
# ==========================================================================

model:
	model/run.sh

bench:
	tb/run.sh
include checks/checks.mk
include flow/backend.mk
include eco/isolation/isolation.mk
