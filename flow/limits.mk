# worst core slew, capacitance and fanout at the slow corner on sign-off's
# parasitics (flow/report_limits.tcl), a report beside sign-off's check; it
# fails when a section or its worst pin is missing from the report
LIMITS_ODB ?= $(final_odb)
LIMITS_SPEF ?= build/signoff/quetta/parasitics/slow_1p08V_125C.spef
LIMITS_REPORT ?= build/limits/quetta.rpt

.PHONY: report-limits
report-limits:
	@mkdir -p $(dir $(LIMITS_REPORT))
	test -f $(LIMITS_SPEF)
	LIMITS_ODB=$(LIMITS_ODB) LIMITS_SPEF=$(LIMITS_SPEF) LIMITS_SDC=constraints/func.sdc \
	    LIMITS_LIBS="$(handoff_libs_slow_1p08V_125C)" \
	    $(openroad_batch) flow/report_limits.tcl > $(LIMITS_REPORT).log 2>&1 || { tail -5 $(LIMITS_REPORT).log; exit 1; }
	grep -A4 '^max slew\|^max capacitance\|^max fanout' $(LIMITS_REPORT).log > $(LIMITS_REPORT)
	test $$(grep -c '^max \(slew\|capacitance\|fanout\)$$' $(LIMITS_REPORT)) -eq 3
	test $$(grep -c '(MET)\|(VIOLATED)' $(LIMITS_REPORT)) -eq 3
	cat $(LIMITS_REPORT)

# register power of sign-off's workload run, free-running against gated
# clocks, with the largest free-running groups (scripts/power_groups.py)
POWER_RUN ?= build/signoff/quetta

.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py $(POWER_RUN)
