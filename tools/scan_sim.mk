# scan shift simulation of the stitched netlist, with the kit's cell models
SCAN_NETLIST ?= build/ewt_tile/results/6_final.v
SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_THREADS ?= 2
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_FILES := $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) scan/shift_tb.sv
	mkdir -p $(SCAN_SIM_DIR)
	for flavor in L SL; do \
	  for file in $(SCAN_CELL_FILES); do \
	    sed -e '/^primitive/,/^endprimitive/d' \
	        -e 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1'$$flavor'/' $$file; \
	  done > $(SCAN_SIM_DIR)/cells_$$flavor.v; \
	done
	printf '%s\n' $(SCAN_CELL_FILES) $(abspath $(SCAN_SIM_DIR))/cells_L.v $(abspath $(SCAN_SIM_DIR))/cells_SL.v \
	  $(abspath $(SCAN_MACRO_MODELS)) $(abspath $(SCAN_NETLIST)) $(abspath scan/shift_tb.sv) > $(SCAN_SIM_DIR)/files.f
	flops=$$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' $(SCAN_NETLIST)); \
	echo "scan flops in $(SCAN_NETLIST): $$flops"; \
	cd $(SCAN_SIM_DIR) && poppy sim -f files.f --top shift_tb -nospecify --timescale 1ns/1ps \
	  --threads $(SCAN_SIM_THREADS) +scan_flops=$$flops > shift.log 2>&1; \
	status=$$?; tail -25 shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' shift.log; then echo "scan-sim: FAIL"; exit 1; fi
	@echo "scan-sim: PASS"

# one scan input of the stitched netlist tied low must break its chain in the same simulation
SCAN_BROKEN_DIR ?= build/scan_sim_broken
.PHONY: scan-sim-fail
scan-sim-fail: $(SCAN_NETLIST) scan/shift_tb.sv
	mkdir -p $(SCAN_BROKEN_DIR)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(SCAN_BROKEN_DIR)/broken.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/broken.v; then echo "scan-sim-fail: no scan input found to break"; exit 1; fi
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_BROKEN_DIR)/broken.v \
	  SCAN_SIM_DIR=$(SCAN_BROKEN_DIR)/sim > $(SCAN_BROKEN_DIR)/make.log 2>&1; then \
	  echo "scan-sim-fail: the shift simulation passed a broken chain"; exit 1; \
	fi
	@if grep -q 'SCAN FAIL: chain' $(SCAN_BROKEN_DIR)/sim/shift.log; then \
	  grep -m 2 'SCAN FAIL' $(SCAN_BROKEN_DIR)/sim/shift.log; echo "scan-sim-fail: PASS, the broken chain failed as it must"; \
	else \
	  tail -5 $(SCAN_BROKEN_DIR)/make.log; echo "scan-sim-fail: FAIL, the simulation did not name the broken chain"; exit 1; \
	fi
