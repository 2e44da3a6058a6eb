# own checks on the final layout: utilization, SLVT share, insertion delay at the port registers

.PHONY: final-checks

# phony, so that a failed check runs again rather than leaving its report up to date
final-checks: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef
	$(call run_stage,final_checks,$(call OPENROAD_STAGE,final_checks))
