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

# Output and sign-off folders, the release's by default; the layout
# folder is FLOW_BUILD
CHECK_OUT        ?= build/checks
CHECK_SIGNOFF    ?= build/signoff/slothbear_ldb
IDLE_POWER_CASES ?= held toggling

check_argument = $(if $(filter $1,$(DATABASE_CHECKS)),$(CHECK_DATABASE),$(if $(filter $1,freeze_path),$(CHECK_NETLIST),$(if $(filter $1,latency),$(CHECK_LOGS))))
check_verdicts = $(foreach check,$(OWN_CHECKS),$(CHECK_OUT)/$(check).verdict)

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS))

# Every check runs, even after a failure, and the verdict comes last. A
# check may print several verdict lines, and each one must pass. A check
# that printed no verdict line is counted as failed.
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@echo "==== own checks"
	@cat $(check_verdicts)
	@! grep -hv '^CHECK [a-z_]* PASS ' $(check_verdicts) >/dev/null

$(addprefix own-check-,$(OWN_CHECKS)): own-check-%:
	@mkdir -p $(CHECK_OUT)
	-@CHECK_OUT=$(CHECK_OUT) CHECK_SIGNOFF=$(CHECK_SIGNOFF) IDLE_POWER_CASES="$(IDLE_POWER_CASES)" \
	checks/$*/run.sh $(call check_argument,$*) >$(CHECK_OUT)/$*.out 2>&1; status=$$?; \
	cat $(CHECK_OUT)/$*.out; \
	grep '^CHECK ' $(CHECK_OUT)/$*.out >$(CHECK_OUT)/$*.verdict || \
	    if [ $$status -eq 0 ]; then echo "CHECK $* PASS - -" >$(CHECK_OUT)/$*.verdict; \
	    else echo "CHECK $* FAIL - -" >$(CHECK_OUT)/$*.verdict; fi; \
	if [ $$status -ne 0 ] && ! grep -q ' FAIL ' $(CHECK_OUT)/$*.verdict; then \
	    echo "CHECK $* FAIL exit-$$status -" >>$(CHECK_OUT)/$*.verdict; fi
