CHECK_DEF ?= build/ewt_tile/results/3_place.def
CHECK_NETLIST ?= build/ewt_tile/synth/synth.v

.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF) $(CHECK_NETLIST)
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) openroad -no_splash -threads 2 -exit checks/floorplan.tcl

# the same check on a netlist of four cells and no macros must fail on its starting utilization
.PHONY: check-floorplan-fail
check-floorplan-fail: $(CHECK_DEF) tests/cases/slvt_over.v
	@$(call check_must_fail,floorplan_bad,CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=tests/cases/slvt_over.v,checks/floorplan.tcl,^FAIL start_utilization: 0\.0%)
