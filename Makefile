DESIGN_NAME := ewt_tile
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

BUILD_DIR := build/$(DESIGN_NAME)
SYNTH_DIR := $(BUILD_DIR)/synth
RESULTS_DIR := $(BUILD_DIR)/results
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps
VIEWS_DIR := $(BUILD_DIR)/views

# Speed grades, each a configuration name and its core period in ps. One layout serves both, and it is
# built at the shorter period.
GRADES := ewt_tile:714 ewt_tile_1g60:625
CORE_PERIOD ?= 625
grade_names := $(foreach grade,$(GRADES),$(firstword $(subst :, ,$(grade))))

include tools/tools.mk

# sources and constraints as the design description lists them
design_field = $(shell $(PYTHON_EXE) -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
RTL_FILES ?= $(call design_field,d['files'])
SDC_FILE ?= $(call design_field,d['flow']['sdc'][:1])
SYNTH_PARAMETERS ?=
SYNTH_LEAK_PRICE ?= 0.04
KEEP_MODULES ?= align_net deriv_lane update_unit stream_in stream_out tile_ctrl window_bank reg_port

# scan flops are swapped after the floorplan and stitched by location after the first global placement
POST_FLOORPLAN_TCL ?= scan/swap.tcl
POST_GLOBAL_PLACE_TCL ?= scan/stitch.tcl
SCAN_FILES := $(POST_FLOORPLAN_TCL) $(POST_GLOBAL_PLACE_TCL) $(wildcard scan/first_stages.tcl)

FINAL_FROM := 5_eco
FLOW_COMMON := flow/setup.tcl tools/layout_hooks.tcl
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route eco final gds views early-def picture clean FORCE

all: views

# A stage runs again when the content of its inputs changes. Each stamp holds a hash of those inputs and
# is rewritten only when the hash differs, so make sees a newer date exactly then.
define stamp
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@{ sha256sum $(1); echo "$(2) $(CORE_PERIOD) $(GRADES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# settings of a stage are those of its own section of the settings file and of the sections above it
SECTIONS := kit|floorplan|pins|power grid|placement|clock tree|routing|eco|views
settings_through = awk '/^\# $(1)$$/ {found = 1; print; next} found && /^\# ($(SECTIONS))$$/ {exit} {print}' flow/settings.tcl | sha256sum

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(SYNTH_PARAMETERS) $(SYNTH_LEAK_PRICE) $(KEEP_MODULES) $(RTL_FILES))
$(SYNTH_DIR)/synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(synthesize)

$(STAMP_DIR)/floorplan: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(SDC_FILE) $(FLOW_COMMON) flow/floorplan.tcl $(POST_FLOORPLAN_TCL),$(shell $(call settings_through,pins)))
$(STAMP_DIR)/pdn: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,$(shell $(call settings_through,power grid)))
$(STAMP_DIR)/place: $(RESULTS_DIR)/2_pdn.odb FORCE
	$(call stamp,$(RESULTS_DIR)/2_pdn.odb $(FLOW_COMMON) flow/place.tcl $(POST_GLOBAL_PLACE_TCL) $(wildcard scan/first_stages.tcl),$(shell $(call settings_through,placement)))
$(STAMP_DIR)/cts: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(RESULTS_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl,$(shell $(call settings_through,clock tree)))
$(STAMP_DIR)/route: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(RESULTS_DIR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl,$(shell $(call settings_through,routing)))
$(STAMP_DIR)/eco: $(RESULTS_DIR)/5_route.odb FORCE
	$(call stamp,$(RESULTS_DIR)/5_route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_balance.tcl flow/clock_split.tcl,$(shell $(call settings_through,eco)))
$(STAMP_DIR)/final: $(RESULTS_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(RESULTS_DIR)/$(FINAL_FROM).odb $(FLOW_COMMON) flow/final.tcl,$(shell $(call settings_through,views)))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call layout,flow/floorplan.tcl,2_floorplan)
$(RESULTS_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn
	$(call layout,flow/pdn.tcl,2_pdn)
$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(call layout,flow/place.tcl,3_place)
$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(call layout,flow/cts.tcl,4_cts)
$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route
	$(call layout,flow/route.tcl,5_route)
$(RESULTS_DIR)/5_eco.odb: $(STAMP_DIR)/eco
	$(call layout,flow/eco.tcl,5_eco)
$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(call layout,flow/final.tcl,6_final)

# GDS: the routed DEF with the cell libraries' layouts; fakeram macros have no layout in the kit
GDS_LEF_FILES = $(KIT_LEF)/asap7_tech_1x_201209.lef $(SYNTH_CELL_LEFS)
GDS_CELL_FILES = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_LEF_FILES="$(GDS_LEF_FILES)" GDS_CELL_FILES="$(GDS_CELL_FILES)" \
	GDS_ALLOW_EMPTY="fakeram*" $(PYTHON_EXE) flow/merge_gds.py $(RESULTS_DIR)/6_final.def $@ > $(LOG_DIR)/6_gds.log 2>&1 \
	|| { tail $(LOG_DIR)/6_gds.log; exit 1; }

# hand-off views. The layout tool writes them under results/, each timing model in a session of its
# own from constraints without the driving cells, and the constraints of each mode with the timing of
# that mode. Shift mode runs every clock at 10 ns at both grades, so its models are written once, from
# the constraints of the first grade. The hand-off set in $(VIEWS_DIR) takes them with a first line
# that names this target in place of the tool's own; its constraints name the driving cell without
# the slow library, so that they serve at either corner.
VIEW_SDC := $(RESULTS_DIR)/6_view_model.sdc
HANDOFF_NOTE := generated by make views from the routed layout of $(DESIGN_NAME); do not edit
hash := \#
handoff_text = @mkdir -p $(VIEWS_DIR) && { echo '$(1) $(HANDOFF_NOTE)$(2)'; sed -e '1,2{/^[^a-zA-Z]* \(generated-by\|libraries\): /d}' $(3) $(4); } > $@

$(RESULTS_DIR)/6_final.lef: $(RESULTS_DIR)/6_final.odb flow/views.tcl
	grep -v set_driving_cell $(RESULTS_DIR)/6_final.sdc > $(VIEW_SDC)
	$(call layout,flow/views.tcl,6_views)
$(RESULTS_DIR)/6_final_slow.lib $(RESULTS_DIR)/6_final_fast.lib: $(RESULTS_DIR)/6_final_%.lib: $(RESULTS_DIR)/6_final.lef
	$(MAKE) --no-print-directory VIEW_CORNER=$* view-model
grade_suffix = $(patsubst $(DESIGN_NAME)%,%,$(1))
SHIFT_SDC := $(foreach grade,$(grade_names),$(RESULTS_DIR)/6_final$(call grade_suffix,$(grade))_shift.sdc)
$(SHIFT_SDC) &: $(RESULTS_DIR)/6_final.odb flow/views.tcl
	$(MAKE) --no-print-directory VIEW_MODE=shift view-model
SHIFT_VIEW_SDC := $(RESULTS_DIR)/6_view_model_shift.sdc
$(SHIFT_VIEW_SDC): $(firstword $(SHIFT_SDC))
	grep -v set_driving_cell $< > $@
$(RESULTS_DIR)/6_final_shift_slow.lib $(RESULTS_DIR)/6_final_shift_fast.lib: $(RESULTS_DIR)/6_final_shift_%.lib: $(SHIFT_VIEW_SDC)
	$(MAKE) --no-print-directory VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=$(SHIFT_VIEW_SDC) view-model
view-model:
	$(call layout,flow/views.tcl,6_views$(if $(VIEW_MODE),_$(VIEW_MODE))$(if $(VIEW_CORNER),_$(VIEW_CORNER)))

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/6_final.lef
	$(call handoff_text,$(hash),,,$<)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/6_final_%.lib
	$(call handoff_text,/*, */,,$<)
$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/6_final.odb
	$(call handoff_text,//,,,$(RESULTS_DIR)/6_final.v)
# each speed grade's constraints of each mode
$(VIEWS_DIR)/%_func.sdc: $(RESULTS_DIR)/6_final.odb
	$(call handoff_text,$(hash),,-e 's/^set_driving_cell -library [^ ]* /set_driving_cell /',$(RESULTS_DIR)/6_final$(call grade_suffix,$*).sdc)
$(VIEWS_DIR)/%_shift.sdc: $(SHIFT_SDC)
	$(call handoff_text,$(hash),,-e 's/^set_driving_cell -library [^ ]* /set_driving_cell /',$(RESULTS_DIR)/6_final$(call grade_suffix,$*)_shift.sdc)
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS_DIR)/6_final.spef $@
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# the text views that integration reads are committed in views/, and sign-off compares them with these
VIEW_TEXT := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib .v) \
  $(foreach grade,$(grade_names),$(VIEWS_DIR)/$(grade)_func.sdc $(VIEWS_DIR)/$(grade)_shift.sdc)
VIEW_FILES := $(VIEW_TEXT) $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.spef .gds)
.PHONY: update-views
update-views: $(VIEW_TEXT)
	mkdir -p views
	cp $(VIEW_TEXT) views/

# design files of the faster grades, made from design.json with the grade's core period
grade_period = $(lastword $(subst :, ,$(filter $(1):%,$(GRADES))))
GRADE_DESIGNS := $(foreach grade,$(filter-out $(DESIGN_NAME),$(grade_names)),build/designs/$(grade).json)
.PHONY: grade-designs update-grade-designs
grade-designs: $(GRADE_DESIGNS)
build/designs/%.json: design.json scripts/grade_design.py
	@mkdir -p build/designs
	$(PYTHON_EXE) scripts/grade_design.py design.json $(call grade_period,$*) $@
update-grade-designs: $(GRADE_DESIGNS)
	mkdir -p designs
	cp $(GRADE_DESIGNS) designs/

synth: $(SYNTH_DIR)/synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_eco.odb
final: $(RESULTS_DIR)/6_final.gds
gds: $(RESULTS_DIR)/6_final.gds
views: $(VIEW_FILES)
early-def: $(RESULTS_DIR)/3_place.odb

# floorplan picture for the README, from the final DEF: macros with their names, cells coloured by unit,
# pins by bus, the notch; no wiring
PICTURE_CAPTION ?= $(DESIGN_NAME) final layout, commit $(shell git rev-parse --short HEAD 2>/dev/null)
picture: $(RESULTS_DIR)/6_final.odb scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(RESULTS_DIR)/6_final.def $(KIT_LEF) runs/layout.png 900 "$(PICTURE_CAPTION)"

clean:
	rm -rf $(BUILD_DIR)

include checks/checks.mk
include checks/formal/formal.mk
include tools/scan_sim.mk
include tools/equivalence.mk
include tools/bench.mk
include checks/benches.mk
include checks/own.mk
include tools/own_checks.mk

# the whole design from a clean build, then the sign-off command and the project's own checks
# SIGNOFF_ARGS=--release applies the release bars
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
signoff: views grade-designs
	@status=0; \
	for grade in $(grade_names); do \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$grade || status=1; \
	done; \
	$(MAKE) -k check-own check-floorplan scan-sim check-handoff || status=1; \
	exit $$status
.PHONY: signoff
