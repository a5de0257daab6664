# four-state reset simulation of the RTL and the synthesized netlist
FLOW_HOME ?= /opt/orfs/flow
RESET_X_DIR ?= build/checks/reset_x
RESET_X_NETLIST ?= build/ewt_tile/synth/synth.v
RESET_X_RTL ?= $(wildcard rtl/*.sv)
RESET_X_REPLICAS ?= *freeze_*
RESET_X_SEEDS ?= 1 2 3 4
RESET_X_THREADS ?= 2
RESET_X_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_CELLS := $(wildcard $(RESET_X_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
RESET_X_MACROS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
RESET_X_BENCH := checks/reset_x_tb.sv checks/reset_x_snapshot.tcl

# Each design runs from an all-unknown start with plane_out_tready low and
# toggling, and from random two-state starts with it low. Unknown clock
# edges reset a gated flop in four states, so only the random starts show a
# clock gate that stays shut through the reset.
define reset_x_runs
cd $(1) && failed=0; \
	for ready in low random; do \
	  poppy sim -f files.f --top reset_x_tb $(2) --threads $(RESET_X_THREADS) \
	    +ready=$$ready +snapshot=x_$$ready.vcd > x_$$ready.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET X outputs: known and idle' x_$$ready.log; then \
	    grep -m 12 'FAIL\|rror' x_$$ready.log; echo "FAIL $(3) four-state, ready $$ready"; failed=1; \
	  elif ! tclsh $(abspath checks/reset_x_snapshot.tcl) x_$$ready.vcd '$(RESET_X_REPLICAS)' > x_$$ready.snapshot; then \
	    cat x_$$ready.snapshot; echo "FAIL $(3) four-state, ready $$ready"; failed=1; \
	  else \
	    cat x_$$ready.snapshot; echo "PASS $(3) four-state, ready $$ready"; \
	  fi; \
	done; \
	for seed in $(RESET_X_SEEDS); do \
	  poppy sim -f files.f --top reset_x_tb $(2) --threads $(RESET_X_THREADS) \
	    --two-state=random:$$seed --two-state-module ewt_tile \
	    +ready=low +snapshot=random_$$seed.vcd > random_$$seed.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET X outputs: known and idle' random_$$seed.log; then \
	    grep -m 12 'FAIL\|rror' random_$$seed.log; echo "FAIL $(3) random start $$seed, ready low"; failed=1; \
	  else \
	    echo "PASS $(3) random start $$seed, ready low"; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-fail
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(RESET_X_BENCH)
	rm -rf $(RESET_X_DIR)/rtl
	mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(abspath $(RESET_X_RTL) $(RESET_X_MACROS) sim/kit_cells.sv checks/reset_x_tb.sv) \
	  > $(RESET_X_DIR)/rtl/files.f
	$(call reset_x_runs,$(RESET_X_DIR)/rtl,--timescale 1ns/1ps,rtl)

check-reset-x-netlist: $(RESET_X_NETLIST) $(RESET_X_BENCH)
	rm -rf $(RESET_X_DIR)/netlist
	mkdir -p $(RESET_X_DIR)/netlist
	for flavor in L SL; do \
	  for file in $(RESET_X_CELLS); do \
	    sed -e '/^primitive/,/^endprimitive/d' \
	        -e 's/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1'$$flavor'/' $$file; \
	  done > $(RESET_X_DIR)/netlist/cells_$$flavor.v; \
	done
	printf '%s\n' $(RESET_X_CELLS) $(abspath $(RESET_X_DIR)/netlist/cells_L.v $(RESET_X_DIR)/netlist/cells_SL.v \
	  $(RESET_X_MACROS) $(RESET_X_NETLIST) checks/reset_x_tb.sv) > $(RESET_X_DIR)/netlist/files.f
	$(call reset_x_runs,$(RESET_X_DIR)/netlist,-nospecify,netlist)

# the frozen tile must fail both the four-state runs and a random start
check-reset-x-fail: tests/cases/reset_x_frozen.sv $(RESET_X_BENCH)
	rm -rf $(RESET_X_DIR)/frozen
	mkdir -p $(RESET_X_DIR)/frozen
	printf '%s\n' $(abspath tests/cases/reset_x_frozen.sv rtl/clock_gate.sv rtl/reset_sync.sv sim/kit_cells.sv \
	  checks/reset_x_tb.sv) > $(RESET_X_DIR)/frozen/files.f
	( $(call reset_x_runs,$(RESET_X_DIR)/frozen,--timescale 1ns/1ps,frozen) ) > $(RESET_X_DIR)/frozen/verdicts.log; \
	grep '^PASS\|^FAIL' $(RESET_X_DIR)/frozen/verdicts.log; \
	if grep -q '^FAIL frozen four-state' $(RESET_X_DIR)/frozen/verdicts.log && \
	   grep -q '^FAIL frozen random start' $(RESET_X_DIR)/frozen/verdicts.log; then \
	  echo "check-reset-x-fail: PASS, the reset check failed the frozen tile in both kinds of start"; \
	else \
	  echo "check-reset-x-fail: FAIL, the reset check passed a fault of the frozen tile"; exit 1; \
	fi

# a fresh timing session for the hand-off check, linked from Liberty alone
TIMING_SESSION = $(LAYOUT) -no_splash -threads $(CHECKS_THREADS) -exit
