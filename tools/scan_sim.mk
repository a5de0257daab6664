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
