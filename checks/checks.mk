CHECK_DEF ?= build/ewt_tile/results/3_place.def
CHECK_NETLIST ?= build/ewt_tile/synth/synth.v

.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF) $(CHECK_NETLIST)
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) openroad -no_splash -threads 2 -exit checks/floorplan.tcl
