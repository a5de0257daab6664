# equivalence of the last netlist of the layout with the RTL
EQUIVALENCE_NETLIST ?= $(RESULTS_DIR)/$(FINAL_FROM).v
EQUIVALENCE_THREADS ?= $(THREADS)
EQUIVALENCE_WALL_S ?= 3600

# the checker refuses paths through links and inputs in its working folder
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence
EQUIVALENCE_LIBS = $(SYNTH_LIBS)
SCAN_OUTPUTS := scan_out

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/synth.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUTPUTS) -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) \
	  > $(LOG_DIR)/equivalence_reference.log 2>&1 || { tail $(LOG_DIR)/equivalence_reference.log; exit 1; }
	# the scan outputs are taken off the netlist too, as the stitch gave them their only function
	perl -0pe 's/,\s*$(SCAN_OUTPUTS)\)/)/; s/,\s*$(SCAN_OUTPUTS),/,/; s/\(\s*$(SCAN_OUTPUTS),\s*/(/; s/output (\[\d+:\d+\] )?$(SCAN_OUTPUTS);/wire $$1$(SCAN_OUTPUTS);/' \
	  $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files:" $(foreach lib,$(EQUIVALENCE_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIVALENCE_THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	  "report_json: equivalence.json" \
	  "log_file: equivalence.log" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.out 2>&1; status=$$?; tail -20 run.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
