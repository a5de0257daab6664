# unit, core and stream testbenches
UNIT_BENCH_DIR ?= build/unit_benches
UNIT_BENCH_JOBS ?= 2
UNIT_BENCH_CORE_LANES ?= 1 2 3
UNIT_BENCH_ARITH_COUNT ?= 200000

# One expected bit of each unit's vectors is flipped, and its bench must fail on that vector alone.
UNIT_BENCH_CORRUPT ?= fp_widen16 fp_mul16 fp_add32 fp_mul16x32 fp_round16 deriv_lane upd_velocity upd_normal upd_shear
UNIT_BENCH_CORRUPT_COUNT ?= 2000

# Each family runs in turn, so that the thread count holds beside the layout flow, and a failure does
# not stop the families after it.
UNIT_BENCH_TARGETS := bench-arith bench-arith-fail bench-regs bench-streams bench-core bench-core-fail
.PHONY: unit-benches $(UNIT_BENCH_TARGETS)
unit-benches:
	@mkdir -p $(UNIT_BENCH_DIR)
	@: > $(UNIT_BENCH_DIR)/summary.log; \
	failed=0; \
	for target in $(UNIT_BENCH_TARGETS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$target: $$verdict, $$(($$(date +%s) - start)) s" >> $(UNIT_BENCH_DIR)/summary.log; \
	done; \
	echo; cat $(UNIT_BENCH_DIR)/summary.log; \
	if [ $$failed -ne 0 ]; then echo "unit-benches: FAIL"; exit 1; fi; \
	echo "unit-benches: PASS"

# arithmetic units against the reference vectors
bench-arith:
	@$(PYTHON_EXE) tests/unit/run_unit.py --jobs $(UNIT_BENCH_JOBS) --count $(UNIT_BENCH_ARITH_COUNT) \
	  --build $(UNIT_BENCH_DIR)/arith; \
	if [ $$? -ne 0 ]; then echo "bench-arith: FAIL"; exit 1; fi; \
	echo "bench-arith: PASS"

bench-arith-fail:
	@mkdir -p $(UNIT_BENCH_DIR)
	@failed=0; \
	for unit in $(UNIT_BENCH_CORRUPT); do \
	  $(PYTHON_EXE) tests/unit/run_unit.py --jobs 1 --count $(UNIT_BENCH_CORRUPT_COUNT) --corrupt $$unit \
	    --build $(UNIT_BENCH_DIR)/arith_corrupt $$unit > $(UNIT_BENCH_DIR)/arith_corrupt_$$unit.log 2>&1; \
	  status=$$?; \
	  head -n 1 $(UNIT_BENCH_DIR)/arith_corrupt_$$unit.log; \
	  if [ $$status -ne 0 ] || ! awk -v unit=$$unit '$$1 == unit && $$4 == $$2 - 1 && /FAILED AS EXPECTED$$/ { found = 1 } END { exit !found }' \
	      $(UNIT_BENCH_DIR)/arith_corrupt_$$unit.log; then \
	    echo "FAIL $$unit: the flipped vector was not caught alone, see $(UNIT_BENCH_DIR)/arith_corrupt_$$unit.log"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-arith-fail: FAIL"; exit 1; fi; \
	echo "bench-arith-fail: PASS, every corrupted vector set failed its bench"

# register port, synchronizers with and without the metastable model, wrappers and memory models
bench-regs:
	@BENCH_JOBS=$(UNIT_BENCH_JOBS) tests/unit_regs/run.sh $(abspath $(UNIT_BENCH_DIR))/regs; \
	if [ $$? -ne 0 ]; then echo "bench-regs: FAIL"; exit 1; fi; \
	echo "bench-regs: PASS"

# plane-in receiver and plane-out transmitter
bench-streams:
	@BUILD=$(abspath $(UNIT_BENCH_DIR))/streams BENCH_JOBS=$(UNIT_BENCH_JOBS) tests/streams/run.sh; \
	if [ $$? -ne 0 ]; then echo "bench-streams: FAIL"; exit 1; fi; \
	echo "bench-streams: PASS"

# core without the stream ports, every case at each lane count
bench-core:
	@failed=0; \
	for lanes in $(UNIT_BENCH_CORE_LANES); do \
	  if ! CORE_BUILD=$(UNIT_BENCH_DIR)/core BENCH_JOBS=$(UNIT_BENCH_JOBS) tests/core/build.sh $$lanes; then \
	    echo "FAIL lanes $$lanes: build"; failed=1; continue; \
	  fi; \
	  CORE_BUILD=$(UNIT_BENCH_DIR)/core tests/core/run.sh $$lanes > $(UNIT_BENCH_DIR)/core/l$$lanes/run.log 2>&1 || failed=1; \
	  sed "s/^/lanes $$lanes, /" $(UNIT_BENCH_DIR)/core/l$$lanes/run.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-core: FAIL"; exit 1; fi; \
	echo "bench-core: PASS"

# each of the core bench's assertions must fire on a copy of the RTL broken for it
bench-core-fail:
	@CORE_BUILD=$(UNIT_BENCH_DIR)/core BENCH_JOBS=$(UNIT_BENCH_JOBS) tests/core/assertions.sh; \
	if [ $$? -ne 0 ]; then echo "bench-core-fail: FAIL"; exit 1; fi; \
	echo "bench-core-fail: PASS, every assertion fired on its broken copy"
