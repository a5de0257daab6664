# tools of the flow; everything that names them stays in this folder
SYNTHESIS := gatesyn
LAYOUT := laypnr
THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# slow corner for synthesis, every threshold flavour; macros last, since the first file sets the units
SYNTH_FLAVORS := RVT LVT SLVT
SYNTH_LIBS := $(foreach flavor,$(SYNTH_FLAVORS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
SYNTH_CELL_LEFS := $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef)

# DFFHQx4 has no scan twin, scan cells come from the scan step, and clock gates are all ICGx2
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx1* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6p67DC* ICGx8DC*
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_R
SYNTH_EFFORT := high

# the constraints source the sign-off helper from its own folder
SYNTH_SDC_DIR := /opt/signoff

define synthesize
	@echo "synthesis: $(DESIGN_NAME), log $(LOG_DIR)/1_synth.log"
	@SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) \
	SYNTH_CACHE=$(abspath $(SYNTH_DIR))/cache SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(SYNTH_CELL_LEFS)" \
	SYNTH_FILE_LIST=$(abspath $(SYNTH_DIR))/files.f SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) CORE_PERIOD=$(CORE_PERIOD) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_KEEP_MODULES="$(KEEP_MODULES)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	$(SYNTHESIS) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-04[02]|^cells|^area|^worst|^total" $(LOG_DIR)/1_synth.log
endef

# one layout step, each in a session of its own
define layout
	@echo "layout: $(1), log $(LOG_DIR)/$(2).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NUM_CORES=$(THREADS) \
	DESIGN_NAME=$(DESIGN_NAME) NETLIST=$(SYNTH_DIR)/synth.v SDC_FILE=$(SDC_FILE) CORE_PERIOD=$(CORE_PERIOD) GRADES="$(GRADES)" \
	POST_FLOORPLAN_TCL=$(POST_FLOORPLAN_TCL) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) \
	TOOL_SETTINGS_TCL=tools/layout_hooks.tcl FINAL_FROM=$(FINAL_FROM) VIEW_CORNER=$(VIEW_CORNER) VIEW_MODE=$(VIEW_MODE) VIEW_SDC=$(VIEW_SDC) \
	$(LAYOUT) -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
	@grep -hE "^floorplan:|^[0-9]_[a-z_]+ (slow|fast) setup (wns|clk)|^[0-9]_[a-z_]+ clk registers" $(LOG_DIR)/$(2).log || true
endef

# versions of record for each run
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version
