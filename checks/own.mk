# project checks of the targets that sign-off does not measure
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
LAYOUT_DEF ?= build/ewt_tile/results/6_final.def
LAYOUT_SPEF ?= build/ewt_tile/results/6_final.spef
LAYOUT_SDC ?= constraints/ewt_tile.sdc
SLVT_INPUT ?= build/ewt_tile/results/6_final.v
TIMING_CORNERS ?= SS FF
TIMING_MODES ?= func shift

# limits of the specification
SLVT_LIMIT_PCT := 28
SKEW_LIMIT_PS := 60

CHECK_TOOL = openroad -no_splash -threads $(CHECKS_THREADS) -exit
CHECK_LAYOUT = TIMING_DEF=$(LAYOUT_DEF) TIMING_SPEF=$(LAYOUT_SPEF) TIMING_SDC=$(LAYOUT_SDC)

# run one check script into a log and keep its verdict lines; $(1) log, $(2) environment, $(3) script
define check_run
mkdir -p $(CHECKS_DIR); \
env FLOW_HOME=$(FLOW_HOME) $(2) $(CHECK_TOOL) $(3) > $(CHECKS_DIR)/$(1).log 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|N/A) |^  ' $(CHECKS_DIR)/$(1).log | head -40; \
if [ $$status -ne 0 ] || ! grep -qE '^(PASS|N/A) ' $(CHECKS_DIR)/$(1).log; then \
  grep -E '^Error|ERROR' $(CHECKS_DIR)/$(1).log | head -5; echo "$(1): FAIL (exit $$status), see $(CHECKS_DIR)/$(1).log"; exit 1; \
fi
endef

# The same check on a bad input must fail and its log must show the injected
# fault ($(4), a pattern), since the design itself may already fail the check.
define check_must_fail
if ( $(call check_run,$(1),$(2),$(3)) ); then \
  echo "$(1): the check passed a bad input"; exit 1; \
fi; \
if grep -qE '$(4)' $(CHECKS_DIR)/$(1).log && ! grep -q '^Error' $(CHECKS_DIR)/$(1).log; then \
  echo "$(1): failed on the bad input as it must"; \
else \
  echo "$(1): the check did not show the fault of the bad input"; exit 1; \
fi
endef

.PHONY: check-own check-own-fail check-slvt check-slvt-fail check-skew check-skew-fail
.PHONY: check-clock-slew check-clock-slew-fail check-timing-groups check-timing-groups-fail
# one check at a time, each keeps to its own thread count
.NOTPARALLEL: check-own check-own-fail
check-own: check-reset-x check-slvt check-skew check-clock-slew clock-slew-aim check-timing-groups check-flow-report
check-own-fail: check-reset-x-fail check-slvt-fail check-skew-fail check-clock-slew-fail check-timing-groups-fail check-flow-report-fail

# SLVT share of the logic cells
check-slvt: $(SLVT_INPUT)
	@$(call check_run,slvt,SLVT_INPUT=$(SLVT_INPUT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT),checks/slvt.tcl)

check-slvt-fail: tests/cases/slvt_over.v
	@$(call check_must_fail,slvt_bad,SLVT_INPUT=tests/cases/slvt_over.v SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT),checks/slvt.tcl,^FAIL slvt_share: 2 of 4)

# clock skew over every register and SRAM of the core clock
check-skew: $(LAYOUT_DEF) $(LAYOUT_SPEF)
	@failed=0; for corner in $(TIMING_CORNERS); do \
	  ( $(call check_run,skew_$$corner,$(CHECK_LAYOUT) TIMING_CORNER=$$corner SDC_MODE=func SKEW_CLOCK=clk \
	    SKEW_LIMIT_PS=$(SKEW_LIMIT_PS),checks/clock_skew.tcl) ) || failed=1; \
	done; exit $$failed

check-skew-fail: $(LAYOUT_DEF) $(LAYOUT_SPEF) tests/cases/clock_skew_slow_leaf.sdc
	@$(call check_must_fail,skew_bad,$(CHECK_LAYOUT) TIMING_EXTRA_SDC=tests/cases/clock_skew_slow_leaf.sdc \
	  TIMING_CORNER=SS SDC_MODE=func SKEW_CLOCK=clk SKEW_LIMIT_PS=$(SKEW_LIMIT_PS),checks/clock_skew.tcl,^FAIL clock_skew: clk at SS); \
	slowed=$$(sed -n 's/^slowed leaf buffer //p' $(CHECKS_DIR)/skew_bad.log); \
	if [ -z "$$slowed" ] || ! grep -qF "driven by $$slowed" $(CHECKS_DIR)/skew_bad.log; then \
	  echo "skew_bad: the latest sink is not behind the slowed buffer"; exit 1; \
	fi

# slew at every pin of the clock trees, where the SDC limits it
check-clock-slew: $(LAYOUT_DEF) $(LAYOUT_SPEF)
	@failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  ( $(call check_run,clock_slew_$${corner}_$$mode,$(CHECK_LAYOUT) TIMING_CORNER=$$corner \
	    SDC_MODE=$$mode,checks/clock_slew.tcl) ) || failed=1; \
	done; done; exit $$failed

check-clock-slew-fail: $(LAYOUT_DEF) $(LAYOUT_SPEF) tests/cases/clock_slew_tight.sdc
	@$(call check_must_fail,clock_slew_bad,$(CHECK_LAYOUT) TIMING_EXTRA_SDC=tests/cases/clock_slew_tight.sdc \
	  TIMING_CORNER=SS SDC_MODE=func,checks/clock_slew.tcl,^FAIL clock_slew: clk rise at SS)

# The SDC sets no clock-path limit, so the check above has nothing to hold. This one holds the tree to
# its slew aim at SS (clock_slew_aim in the flow settings), at every cell and sink pin, and fails over it.
.PHONY: clock-slew-aim
clock-slew-aim: $(LAYOUT_DEF) $(LAYOUT_SPEF) tests/cases/clock_slew_aim.sdc
	@$(call check_run,clock_slew_aim,$(CHECK_LAYOUT) TIMING_EXTRA_SDC=tests/cases/clock_slew_aim.sdc \
	  TIMING_CORNER=SS SDC_MODE=func,checks/clock_slew.tcl)

# worst slack of the freeze and broadcast paths, at each speed grade's period
check-timing-groups: $(LAYOUT_DEF) $(LAYOUT_SPEF)
	@failed=0; for grade in $(GRADES); do for corner in $(TIMING_CORNERS); do \
	  ( $(call check_run,timing_groups_$${grade%%:*}_$$corner,$(CHECK_LAYOUT) TIMING_CORNER=$$corner \
	    SDC_MODE=func CORE_PERIOD=$${grade#*:},checks/timing_groups.tcl) ) || failed=1; \
	done; done; \
	printf '%-14s %-10s %-6s %10s %10s\n' grade group corner "setup ps" "hold ps"; \
	for grade in $(GRADES); do for corner in $(TIMING_CORNERS); do \
	  grep -E '^(freeze|broadcast) +[A-Z]+ +-?[0-9]' $(CHECKS_DIR)/timing_groups_$${grade%%:*}_$$corner.log | \
	    sed "s/^/$$(printf '%-14s ' $${grade%%:*})/"; \
	done; done; exit $$failed

check-timing-groups-fail: $(LAYOUT_DEF) $(LAYOUT_SPEF) tests/cases/timing_groups_tight.sdc
	@$(call check_must_fail,timing_groups_bad,$(CHECK_LAYOUT) TIMING_EXTRA_SDC=tests/cases/timing_groups_tight.sdc \
	  TIMING_CORNER=SS SDC_MODE=func,checks/timing_groups.tcl,^freeze +port flop to replicas +setup +-[0-9])

# Timing of the hand-off set alone: each mode and corner in a fresh timing session that reads only the
# hand-off netlist, parasitics and constraints with the kit's and the macros' Liberty, against the
# flow's final timing of that mode (the final stage's report for func, the views stage's for shift).
# Then the mode's timing model of that corner, in a top of its own, against the netlist's port slack
# from that session. The models serve both grades, so each is checked under each grade's constraints.
# The functional models are left out: rst_n is bounded there by a max-delay exception, which a
# timing model cannot carry.
HANDOFF_DIR ?= build/ewt_tile/views
HANDOFF_REPORTS ?= build/ewt_tile/reports
HANDOFF_MODES ?= func shift
HANDOFF_MODEL_MODES ?= shift
HANDOFF_CORNERS ?= slow fast
HANDOFF_INPUTS = HANDOFF_NETLIST=$(HANDOFF_DIR)/ewt_tile.v HANDOFF_SPEF=$(HANDOFF_DIR)/ewt_tile.spef DESIGN_NAME=ewt_tile
handoff_report = $(HANDOFF_REPORTS)/6_final$(call grade_suffix,$(1))$(if $(filter func,$(2)),,_$(2)).rpt
handoff_library = ewt_tile$(if $(filter func,$(1)),,_$(1))_$(2)
handoff_model_inputs = DESIGN_NAME=ewt_tile HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBRARY=$(call handoff_library,$(2),$(3)) \
  HANDOFF_CONTEXT=$(CHECKS_DIR)/handoff_$(1)_$(2)_$(3)

.PHONY: check-handoff check-handoff-fail
check-handoff check-handoff-fail: CHECK_TOOL = $(TIMING_SESSION)
check-handoff:
	@failed=0; \
	$(foreach grade,$(grade_names),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  ( $(call check_run,handoff_$(grade)_$(mode)_$(corner),$(HANDOFF_INPUTS) HANDOFF_SDC=$(HANDOFF_DIR)/$(grade)_$(mode).sdc \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) FLOW_REPORT=$(call handoff_report,$(grade),$(mode)) \
	    $(if $(filter $(mode),$(HANDOFF_MODEL_MODES)),HANDOFF_CONTEXT=$(CHECKS_DIR)/handoff_$(grade)_$(mode)_$(corner)),checks/handoff_timing.tcl) ) || failed=1; \
	  $(if $(filter $(mode),$(HANDOFF_MODEL_MODES)),\
	  ( $(call check_run,handoff_model_$(grade)_$(mode)_$(corner),$(call handoff_model_inputs,$(grade),$(mode),$(corner)) \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/$(call handoff_library,$(mode),$(corner)).lib,checks/handoff_model.tcl) ) || failed=1;)))) \
	exit $$failed

# The project's own constraints source the sign-off helper and read the mode and the core period from
# the environment, so as hand-off constraints they must fail; in each grade's constraints a clock
# period cut by 64 ps must part the slack from the flow's; and the functional model at SS, named as
# the shift model, must part from the netlist's shift-mode port slack.
HANDOFF_CUT_PS := 64
check-handoff-fail:
	@$(call check_must_fail,handoff_not_standalone,$(HANDOFF_INPUTS) HANDOFF_SDC=constraints/ewt_tile.sdc \
	  HANDOFF_MODE=func HANDOFF_CORNER=slow FLOW_REPORT=$(call handoff_report,ewt_tile,func),checks/handoff_timing.tcl,^FAIL standalone: func constraints ewt_tile.sdc reach outside the hand-off set on 5 lines)
	@mkdir -p $(CHECKS_DIR)
	$(foreach grade,$(GRADES),$(call handoff_cut,$(firstword $(subst :, ,$(grade))),$(lastword $(subst :, ,$(grade)))))
	@$(call check_run,handoff_wrong_mode_shift_slow,$(HANDOFF_INPUTS) HANDOFF_SDC=$(HANDOFF_DIR)/ewt_tile_shift.sdc HANDOFF_MODE=shift \
	  HANDOFF_CORNER=slow FLOW_REPORT=$(call handoff_report,ewt_tile,shift) HANDOFF_CONTEXT=$(CHECKS_DIR)/handoff_wrong_mode_shift_slow,checks/handoff_timing.tcl)
	sed 's/^library (ewt_tile_slow) {$$/library (ewt_tile_shift_slow) {/' $(HANDOFF_DIR)/ewt_tile_slow.lib > $(CHECKS_DIR)/handoff_wrong_mode_shift_slow.lib
	@if cmp -s $(HANDOFF_DIR)/ewt_tile_slow.lib $(CHECKS_DIR)/handoff_wrong_mode_shift_slow.lib; then \
	  echo "handoff_wrong_mode: no library name found to change"; exit 1; fi
	@$(call check_must_fail,handoff_model_wrong_mode,$(call handoff_model_inputs,wrong_mode,shift,slow) \
	  HANDOFF_MODEL=$(CHECKS_DIR)/handoff_wrong_mode_shift_slow.lib,checks/handoff_model.tcl,^FAIL handoff_model_(setup|hold): shift slow)

define handoff_cut
	sed 's/^create_clock -name clk -period $(2).0000 /create_clock -name clk -period $(shell echo $$(($(2) - $(HANDOFF_CUT_PS)))).0000 /' \
	  $(HANDOFF_DIR)/$(1)_func.sdc > $(CHECKS_DIR)/handoff_short_period_$(1).sdc
	@if cmp -s $(HANDOFF_DIR)/$(1)_func.sdc $(CHECKS_DIR)/handoff_short_period_$(1).sdc; then \
	  echo "handoff_short_period_$(1): no clock period found to cut"; exit 1; fi
	@$(call check_must_fail,handoff_short_period_$(1),$(HANDOFF_INPUTS) HANDOFF_SDC=$(CHECKS_DIR)/handoff_short_period_$(1).sdc \
	  HANDOFF_MODE=func HANDOFF_CORNER=slow FLOW_REPORT=$(call handoff_report,$(1),func),checks/handoff_timing.tcl,^FAIL handoff_setup: func slow worst slack -?[0-9.]+ ps, flow.s final timing -?[0-9.]+ ps, difference 6[0-9.]+ ps)

endef

# endpoints by path class at the slow corner, for the run records
PATH_CLASSES_SLACK_MAX ?= 0
.PHONY: path-classes
path-classes: $(LAYOUT_DEF) $(LAYOUT_SPEF)
	@$(call check_run,path_classes,$(CHECK_LAYOUT) TIMING_CORNER=SS SDC_MODE=func CORE_PERIOD=$(CORE_PERIOD) \
	  PATH_CLASSES_SLACK_MAX=$(PATH_CLASSES_SLACK_MAX) PATH_CLASSES_OUT=$(CHECKS_DIR)/path_classes.tsv,scripts/path_classes.tcl)
	@$(PYTHON_EXE) scripts/path_classes.py $(CHECKS_DIR)/path_classes.tsv
