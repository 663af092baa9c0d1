# ============================================================================
# Makefile
# Synthesis and layout of heze_sqm
# ============================================================================

include tools/tools.mk
include tools/sim.mk

PYTHON  ?= python3
BUILD   ?= build/heze_sqm
SRAM    := sky130_sram_2kbyte_1rw1r_32x512_8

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

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     := heze_sqm
export VERILOG_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE        := constraints/func.sdc
export RESULTS_DIR     := $(BUILD)
export REPORTS_DIR     := $(BUILD)/reports
export SYNTH_NETLIST   ?= $(BUILD)/synth.v

LOGS                   := $(BUILD)/logs
FLOW_COMMON            := flow/settings.tcl flow/common.tcl $(SDC_FILE) $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(SRAM_LEF)

.PHONY: all kit synth floorplan place check-floorplan early sources clean FORCE
.DELETE_ON_ERROR:
all: synth place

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

$(BUILD)/synth.stamp: FORCE $(SRAM_LIB)
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_SCRIPT) flow/settings.tcl design.json $(VERILOG_FILES) $(SDC_FILE) $(LIB_FILES) $(TECH_LEF)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

$(REPORTS_DIR)/synth_units.rpt: $(BUILD)/synth.v
	$(PYTHON) scripts/unit_counts.py $(BUILD)/synth.v > $@ || (cat $@; exit 1)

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

$(BUILD)/place.stamp: FORCE $(BUILD)/1_floorplan.odb
	@$(PYTHON) scripts/stamp.py $@ flow/place.tcl $(FLOW_COMMON) $(BUILD)/1_floorplan.odb

$(BUILD)/2_place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(LOGS)/2_place.log 2>&1 || (tail -20 $(LOGS)/2_place.log; exit 1)

$(REPORTS_DIR)/2_place_units.rpt: $(BUILD)/2_place.odb
	$(PYTHON) scripts/paths_by_unit.py --slack-max 0.5 $(REPORTS_DIR)/2_place_paths.json > $@

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------

sources: $(BUILD)/1_floorplan.odb
	cp $(BUILD)/power_sources.toml signoff/heze_sqm.sources.toml

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/2_place.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

early: $(BUILD)/2_place.odb
	signoff run signoff/heze_sqm.toml --early $(BUILD)/2_place.def

clean:
	rm -rf $(BUILD)
