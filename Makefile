# ============================================================================
# Makefile
# Synthesis and layout of the Heze-SQM levels
# ============================================================================

PYTHON  ?= python3
PYTHON_EXE ?= python3
LEVEL   ?= heze_sqm
BUILD   ?= build/$(LEVEL)
SRAM    := sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# heze_sqm is the released nine-channel layout. The twelve-channel
# heze_sqm12 is built on the updated kit: its cell ban, layer RC and
# extraction rules come from the kit update, written into its own kit folder.
DESIGN_FILE            := design.json
LEVEL_INPUTS           :=
UNIT_COUNT_ARGS        :=
ifeq ($(LEVEL),heze_sqm12)
DESIGN_FILE            := designs/heze_sqm12.json
export LEVEL_SETTINGS  := flow/heze_sqm12.tcl
export KIT_UPDATE_DIR  := $(BUILD)/kit
LEVEL_INPUTS           := $(LEVEL_SETTINGS) $(KIT_UPDATE_DIR)/dont_use.tcl $(KIT_UPDATE_DIR)/layer_rc.tcl
RULES_slow             := $(KIT_UPDATE_DIR)/rules.max.calibre
RULES_fast             := $(KIT_UPDATE_DIR)/rules.min.calibre
UNIT_COUNT_ARGS        := --prefix u_core. --target 108700 --banned-limit 0
else ifneq ($(LEVEL),heze_sqm)
$(error unknown LEVEL $(LEVEL); the levels are heze_sqm and heze_sqm12)
endif

include tools/tools.mk
include tools/sim.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

export PLATFORM_DIR    := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF          := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR           := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR               := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

KIT                    := $(BUILD)/kit
SRAM_LEF               := $(KIT)/$(SRAM).lef
SRAM_LIB               := $(KIT)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS := $(SRAM_LEF)
export LIB_FILES       := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES  := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
CELL_GDS               := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS               := $(SRAM_DIR)/gds/$(SRAM).gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     := $(LEVEL)
export VERILOG_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
export SDC_FILE        := constraints/func.sdc
export RESULTS_DIR     := $(BUILD)
export REPORTS_DIR     := $(BUILD)/reports
export SYNTH_NETLIST   := $(BUILD)/synth.v

LOGS                   := $(BUILD)/logs
FLOW_COMMON            := flow/settings.tcl flow/common.tcl $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(SRAM_LEF) \
                          $(LEVEL_INPUTS)

.PHONY: all kit synth floorplan place scan cts route trim final gds clock-report picture check-floorplan early sources clean FORCE
.DELETE_ON_ERROR:
all: gds

# ----------------------------------------------------------------------------
# Run-time kit copies
# ----------------------------------------------------------------------------

kit: $(SRAM_LEF) $(SRAM_LIB)

$(KIT)/kit.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/kit_copies.py $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LEF) $(SRAM_LIB) &: $(KIT)/kit.stamp
	$(PYTHON) scripts/kit_copies.py $(KIT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v $(REPORTS_DIR)/synth_units.rpt

$(BUILD)/synth.stamp: FORCE $(SRAM_LIB) $(LEVEL_INPUTS)
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_SCRIPT) flow/settings.tcl $(DESIGN_FILE) $(VERILOG_FILES) $(SDC_FILE) $(LIB_FILES) \
	    $(TECH_LEF) $(LEVEL_INPUTS)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

$(REPORTS_DIR)/synth_units.rpt: $(BUILD)/synth.v
	$(PYTHON) scripts/unit_counts.py $(UNIT_COUNT_ARGS) $(BUILD)/synth.v > $@ || (cat $@; exit 1)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/floorplan.stamp: FORCE $(SYNTH_NETLIST) $(SRAM_LEF) $(SRAM_LIB)
	@$(PYTHON) scripts/stamp.py $@ flow/floorplan.tcl flow/grid.tcl flow/pins.tcl $(FLOW_COMMON) $(SYNTH_NETLIST)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || (tail -20 $(LOGS)/1_floorplan.log; exit 1)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/2_place.odb $(REPORTS_DIR)/2_place_units.rpt
scan: $(BUILD)/scan_chains.json

$(BUILD)/place.stamp: FORCE $(BUILD)/1_floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/reset_trunk.tcl \
	    $(FLOW_COMMON) $(BUILD)/1_floorplan.odb

$(BUILD)/2_place.odb $(BUILD)/scan_chains.json &: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(LOGS)/2_place.log 2>&1 || (tail -20 $(LOGS)/2_place.log; exit 1)

$(REPORTS_DIR)/2_place_units.rpt: $(BUILD)/2_place.odb
	$(PYTHON) scripts/paths_by_unit.py --slack-max 0.5 $(REPORTS_DIR)/2_place_paths.json > $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD)/3_cts.odb

$(BUILD)/cts.stamp: FORCE $(BUILD)/2_place.odb
	@$(PYTHON) scripts/stamp.py $@ flow/cts.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl flow/clock_balance.tcl \
	    $(FLOW_COMMON) $(FAST_LIB_FILES) $(PNR_HOOKS) $(BUILD)/2_place.odb

$(BUILD)/3_cts.odb: $(BUILD)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(LOGS)/3_cts.log 2>&1 || (tail -20 $(LOGS)/3_cts.log; exit 1)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(BUILD)/4_route.odb

$(BUILD)/route.stamp: FORCE $(BUILD)/3_cts.odb
	@$(PYTHON) scripts/stamp.py $@ flow/route.tcl $(FLOW_COMMON) $(FAST_LIB_FILES) $(PNR_HOOKS) $(BUILD)/3_cts.odb

$(BUILD)/4_route.odb: $(BUILD)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(LOGS)/4_route.log 2>&1 || (tail -20 $(LOGS)/4_route.log; exit 1)

# ----------------------------------------------------------------------------
# Clock trim on the routed layout
# ----------------------------------------------------------------------------

trim: $(BUILD)/4_trim.odb

$(BUILD)/trim.stamp: FORCE $(BUILD)/4_route_slow.spef $(BUILD)/4_route_fast.spef
	@$(PYTHON) scripts/stamp.py $@ flow/clock_trim.tcl $(FLOW_COMMON) $(FAST_LIB_FILES) $(BUILD)/4_route.odb \
	    $(BUILD)/4_route_slow.spef $(BUILD)/4_route_fast.spef

$(BUILD)/4_trim.odb: $(BUILD)/trim.stamp
	$(PNR_RUN) flow/clock_trim.tcl > $(LOGS)/4_trim.log 2>&1 || (tail -20 $(LOGS)/4_trim.log; exit 1)

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

final: $(REPORTS_DIR)/final_summary.json

$(BUILD)/final.stamp: FORCE $(BUILD)/4_trim.odb
	@$(PYTHON) scripts/stamp.py $@ flow/final.tcl $(FLOW_COMMON) $(FAST_LIB_FILES) $(BUILD)/4_trim.odb

$(BUILD)/5_final.def $(BUILD)/5_final.odb $(BUILD)/5_final.v &: $(BUILD)/final.stamp
	$(PNR_RUN) flow/final.tcl > $(LOGS)/5_final.log 2>&1 || (tail -20 $(LOGS)/5_final.log; exit 1)

# ----------------------------------------------------------------------------
# Extraction and final timing
# ----------------------------------------------------------------------------

# The open extractor with the kit's rules and cut resistances, as sign-off
# extracts: slow with the maximum rules, fast with the minimum.
EXTRACT_RUN    = openroad -no_splash -exit
KIT_TECH_LEF  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RULES_DIR     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
RULES_slow    ?= $(RULES_DIR)/rules.openrcx.sky130A.max.calibre
RULES_fast    ?= $(RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PRECIOUS: $(BUILD)/extract_%.stamp $(BUILD)/5_final_%.spef $(BUILD)/extract_route_%.stamp $(BUILD)/4_route_%.spef

$(BUILD)/extract_%.stamp: FORCE $(BUILD)/5_final.def
	@$(PYTHON) scripts/stamp.py $@ flow/extract.tcl flow/settings.tcl $(KIT_TECH_LEF) $(RULES_$*) $(BUILD)/5_final.def $(LEVEL_INPUTS)

# Both corners of a layout are extracted side by side, one thread each.
# $(1) layout stage name
define extract_corners
	@pids=""; for corner in slow fast; do \
	    rules=$(RULES_slow); [ $$corner = fast ] && rules=$(RULES_fast); \
	    EXTRACT_DEF=$(BUILD)/$(1).def EXTRACT_RULES=$$rules EXTRACT_SPEF=$(BUILD)/$(1)_$$corner.spef \
	    KIT_TECH_LEF=$(KIT_TECH_LEF) $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/$(1)_extract_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(LOGS)/$(1)_extract_*.log; rm -f $(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef; exit 1; fi
	@echo "extracted $(BUILD)/$(1) at the slow and the fast corner"
endef

$(BUILD)/5_final_slow.spef $(BUILD)/5_final_fast.spef &: $(BUILD)/extract_slow.stamp $(BUILD)/extract_fast.stamp
	$(call extract_corners,5_final)


# The routed layout before the clock trim, extracted alike
$(BUILD)/extract_route_%.stamp: FORCE $(BUILD)/4_route.odb
	@$(PYTHON) scripts/stamp.py $@ flow/extract.tcl flow/settings.tcl $(KIT_TECH_LEF) $(RULES_$*) $(BUILD)/4_route.def $(LEVEL_INPUTS)

$(BUILD)/4_route_slow.spef $(BUILD)/4_route_fast.spef &: $(BUILD)/extract_route_slow.stamp $(BUILD)/extract_route_fast.stamp
	$(call extract_corners,4_route)

$(BUILD)/final_timing.stamp: FORCE $(BUILD)/5_final_slow.spef $(BUILD)/5_final_fast.spef
	@$(PYTHON) scripts/stamp.py $@ flow/final_timing.tcl $(FLOW_COMMON) $(FAST_LIB_FILES) \
	    $(BUILD)/5_final_slow.spef $(BUILD)/5_final_fast.spef

$(REPORTS_DIR)/final_summary.json: $(BUILD)/final_timing.stamp
	$(PNR_RUN) flow/final_timing.tcl > $(LOGS)/5_final_timing.log 2>&1 || (tail -20 $(LOGS)/5_final_timing.log; exit 1)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(BUILD)/5_final.gds

$(BUILD)/5_final.gds: $(BUILD)/5_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/5_final.def --out $@ \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(LOGS)/5_gds.log 2>&1 || (tail -20 $(LOGS)/5_gds.log; exit 1)

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

CLOCK_DB             ?= $(BUILD)/5_final.odb
CLOCK_INSERTION_MAX  ?= 4.5
CLOCK_SKEW_MAX       ?= 0.7

CLOCK_SPEF           ?= $(BUILD)/5_final_slow.spef

clock-report: $(CLOCK_DB) $(CLOCK_SPEF)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	    $(CLOCK_REPORT_RUN) scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_FILE := doc/$(if $(filter heze_sqm12,$(LEVEL)),layout_heze_sqm12.png,layout.png)

picture: $(BUILD)/5_final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/5_final.def PICTURE=$(PICTURE_FILE) \
	    openroad -exit -no_init scripts/layout_picture.tcl

# The trunk patterns match the spine, rib and segment nets of flow/clock_trunk.tcl.
.PHONY: clock-picture
CLOCK_PICTURE_FILE := doc/$(if $(filter heze_sqm12,$(LEVEL)),clock_tree_heze_sqm12.png,clock_tree.png)

clock-picture: $(CLOCK_PICTURE_FILE)

$(CLOCK_PICTURE_FILE): $(BUILD)/5_final.def scripts/clock_picture.py $(TECH_LEF) $(SRAM_DIR)/lef/$(SRAM).lef
	$(PYTHON) scripts/clock_picture.py --def $(BUILD)/5_final.def --lef $(TECH_LEF) $(SRAM_DIR)/lef/$(SRAM).lef \
	    --trunk clock_root_clock --trunk 'clock_root_*_clock' --trunk 'clock_rib_*_clock' --out $@

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------

sources: $(BUILD)/1_floorplan.odb
	cp $(BUILD)/power_sources.toml signoff/$(LEVEL).sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/2_place.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --pending signoff/pending --level $(LEVEL)

early: $(BUILD)/2_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/2_place.def

clean:
	rm -rf $(BUILD)
include check.mk
include kit_update.mk
include eco.mk
include views.mk
include census.mk
