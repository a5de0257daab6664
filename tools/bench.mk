# testbench runs at the other legal lane counts, through a configuration that sets the top's LANES
BENCH_LANES ?= 1 3
# runs by test name, or test name and seed
BENCH_LANES_RUNS ?= arith freeze gaps config random:1 random:3
BENCH_LANES_DIR ?= build/bench_lanes
BENCH_LANES_THREADS ?= 1
BENCH_MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv sim/kit_cells.sv
BENCH_PERIOD_NS := $(call design_field,[str(d['clocks'][0]['period_ns'])])

# The workload run is left out, since its rate floor belongs to the planned lane count and three lanes
# reach about 89% of ideal.
.PHONY: bench-lanes
bench-lanes: $(RTL_FILES) tb/ewt_tile_tb.sv
	@rm -rf $(BENCH_LANES_DIR)
	@mkdir -p $(BENCH_LANES_DIR)
	@failed=0; \
	for lanes in $(BENCH_LANES); do \
	  dir=$(BENCH_LANES_DIR)/lanes_$$lanes; mkdir -p $$dir; \
	  printf 'config bench_lanes;\n  design ewt_tile_tb;\n  instance ewt_tile_tb.dut use #(.LANES(%s));\nendconfig\n' $$lanes \
	    > $$dir/lanes.sv; \
	  printf '%s\n' $(abspath $(BENCH_MACRO_MODELS) $(RTL_FILES) tb/ewt_tile_tb.sv) $(abspath $(BENCH_LANES_DIR))/lanes_$$lanes/lanes.sv \
	    > $$dir/files.f; \
	  for run in $(BENCH_LANES_RUNS); do \
	    test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	    log=$$dir/$$(echo "$$run" | tr ':' '_').log; \
	    poppy sim -f $$dir/files.f --top bench_lanes --timescale 1ns/1ps --threads $(BENCH_LANES_THREADS) --build-threads $(BENCH_LANES_THREADS) \
	      +test=$$test +seed=$$seed +lanes=$$lanes +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	      echo "PASS lanes $$lanes test $$test seed $$seed"; \
	    else \
	      grep -m 3 'ERROR' $$log; echo "FAIL lanes $$lanes test $$test seed $$seed, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-lanes: FAIL"; exit 1; fi; \
	echo "bench-lanes: PASS"

# streaming window of the workload at each grade's period, with macro access and register load rates;
# unknowns start as random values of seed 1, as in the power check's activity run
STREAM_ACTIVITY_DIR ?= build/stream_activity
STREAM_PERIODS ?= $(foreach grade,$(GRADES),0.$(lastword $(subst :, ,$(grade))))
STREAM_TEST ?= workload
STREAM_ACTIVITY_SOURCES := $(BENCH_MACRO_MODELS) $(RTL_FILES) tb/ewt_tile_tb.sv tests/activity/stream_activity.sv

.PHONY: stream-activity
stream-activity: $(STREAM_ACTIVITY_SOURCES)
	@mkdir -p $(STREAM_ACTIVITY_DIR)
	@printf '%s\n' $(abspath $(STREAM_ACTIVITY_SOURCES)) > $(STREAM_ACTIVITY_DIR)/files.f
	@failed=0; \
	for period in $(STREAM_PERIODS); do \
	  log=$(STREAM_ACTIVITY_DIR)/$(STREAM_TEST)_$$period.log; \
	  poppy sim -f $(STREAM_ACTIVITY_DIR)/files.f --top ewt_tile_tb --top stream_activity --timescale 1ns/1ps \
	    --two-state=random:1 --two-state-module ewt_tile --threads 1 --build-threads 4 \
	    +test=$(STREAM_TEST) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  echo "stream activity, test $(STREAM_TEST), period $$period ns, log $$log"; \
	  sed -n '/^period_ns /,$$p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^STREAM ACTIVITY DONE' $$log; then \
	    grep -m 3 'ERROR\|BENCH FAIL\|STREAM ACTIVITY FAIL' $$log; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "stream-activity: FAIL"; exit 1; fi; \
	echo "stream-activity: PASS"
