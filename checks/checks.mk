CHECK_DEF ?= build/ewt_tile/results/3_place.def
CHECK_NETLIST ?= build/ewt_tile/synth/synth.v

.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF) $(CHECK_NETLIST)
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) openroad -no_splash -threads 2 -exit checks/floorplan.tcl

# the same check on a netlist of four cells and no macros must fail on its starting utilization
.PHONY: check-floorplan-fail
check-floorplan-fail: $(CHECK_DEF) tests/cases/slvt_over.v
	@$(call check_must_fail,floorplan_bad,CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=tests/cases/slvt_over.v,checks/floorplan.tcl,^FAIL start_utilization: 0\.0%)

# Slack of the saved ECO database for each grade, and the router's markers. The same check with one
# marker added to the saved database's report must fail on it.
FLOW_REPORTS ?= build/ewt_tile/reports

.PHONY: check-flow-report check-flow-report-fail
check-flow-report:
	@checks/flow_report.sh $(FLOW_REPORTS) 5_eco_saved ewt_tile && \
	checks/flow_report.sh $(FLOW_REPORTS) 5_eco_saved_1g60 ewt_tile-1g60

check-flow-report-fail: tests/cases/router_marker.rpt
	@bad=$(CHECKS_DIR)/flow_report_bad; rm -rf $$bad; mkdir -p $$bad; \
	cp $(FLOW_REPORTS)/5_eco_saved.rpt $(FLOW_REPORTS)/5_route_drc.rpt $$bad/; \
	cp tests/cases/router_marker.rpt $$bad/5_eco_drc.rpt; \
	if checks/flow_report.sh $$bad 5_eco_saved ewt_tile > $$bad.log 2>&1; then \
	  echo "flow_report_bad: the check passed a bad input"; exit 1; \
	fi; \
	if grep -q '^FAIL 1 router markers in 5_eco_drc' $$bad.log; then \
	  echo "flow_report_bad: failed on the bad input as it must"; \
	else \
	  cat $$bad.log; echo "flow_report_bad: the check did not show the fault of the bad input"; exit 1; \
	fi
