# ==========================================================================
# checks.mk
# The project's own checks beside sign-off
# ==========================================================================

# Databases default to final.odb, else the latest stage database
OWN_CHECKS     := reset_x latency freeze_path hold_buffers slvt_share layout clock_tree scan_shift idle_power handoff_readback
DATABASE_CHECKS := hold_buffers slvt_share layout clock_tree scan_shift idle_power handoff_readback
CHECK_DATABASE ?=
CHECK_NETLIST  ?=
CHECK_LOGS     ?=

check_argument = $(if $(filter $1,$(DATABASE_CHECKS)),$(CHECK_DATABASE),$(if $(filter $1,freeze_path),$(CHECK_NETLIST),$(if $(filter $1,latency),$(CHECK_LOGS))))

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS))

# Every check runs, even after a failure, and the verdict comes last.
# A check that printed no verdict line is counted as failed.
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@echo "==== own checks"
	@cat $(foreach check,$(OWN_CHECKS),build/checks/$(check).verdict)
	@! grep -hv '^CHECK [a-z_]* PASS ' $(foreach check,$(OWN_CHECKS),build/checks/$(check).verdict) >/dev/null

$(addprefix own-check-,$(OWN_CHECKS)): own-check-%:
	@mkdir -p build/checks
	-@checks/$*/run.sh $(call check_argument,$*) >build/checks/$*.out 2>&1; status=$$?; \
	cat build/checks/$*.out; \
	grep '^CHECK ' build/checks/$*.out >build/checks/$*.verdict || \
	    if [ $$status -eq 0 ]; then echo "CHECK $* PASS - -" >build/checks/$*.verdict; \
	    else echo "CHECK $* FAIL - -" >build/checks/$*.verdict; fi; \
	if [ $$status -ne 0 ] && ! grep -q ' FAIL ' build/checks/$*.verdict; then \
	    echo "CHECK $* FAIL exit-$$status -" >>build/checks/$*.verdict; fi
