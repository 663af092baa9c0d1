# ============================================================================
# eco.mk
# Kit-update ECO of the frozen layout and its checks
# ============================================================================

FROZEN_LAYOUT    ?= build/heze_sqm
ECO_LAYOUT       ?= build/heze_sqm_eco
KIT_UPDATE_DIR   ?= $(ECO_LAYOUT)/kit

ECO_KIT          := $(ECO_LAYOUT)/kit
ECO_FROZEN       := $(ECO_LAYOUT)/frozen
ECO_LOGS         := $(ECO_LAYOUT)/logs
ECO_SCRIPTS      := eco/run.tcl eco/settings.tcl eco/common.tcl eco/load.tcl eco/replace.tcl \
                    eco/clock.tcl eco/repair.tcl eco/legalize.tcl eco/route.tcl eco/final.tcl

# Files of the kit update, and the frozen files that the ECO starts from
ECO_UPDATE_NAMES := dont_use.txt dont_use.tcl rules.max.calibre rules.nom.calibre rules.min.calibre layer_rc.tcl
FROZEN_FILES     := $(addprefix $(FROZEN_LAYOUT)/,5_final.odb 5_final.def synth.v)
FROZEN_KIT_FILES := $(addprefix $(FROZEN_LAYOUT)/kit/,$(SRAM).lef $(SRAM)_TT_1p8V_25C.lib)

ECO_SRAM_LEF     := $(ECO_KIT)/$(SRAM).lef
ECO_SRAM_LIB     := $(ECO_KIT)/$(SRAM)_TT_1p8V_25C.lib
ECO_LIB_FILES    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIB)
ECO_FAST_FILES   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIB)

# The ECO reads the SRAM views and the kit update from its own folder, so
# that sign-off finds them in the same places as in the frozen one.
ECO_ENV           = ADDITIONAL_LEFS=$(ECO_SRAM_LEF) LIB_FILES="$(ECO_LIB_FILES)" \
                    FAST_LIB_FILES="$(ECO_FAST_FILES)" KIT_UPDATE_DIR=$(ECO_KIT)

.PHONY: eco check-eco-own

eco: $(ECO_LAYOUT)/5_final.gds $(ECO_LAYOUT)/reports/eco_summary.json

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

$(ECO_LAYOUT)/eco.stamp: FORCE kit-update $(FROZEN_FILES) $(FROZEN_KIT_FILES)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SCRIPTS) flow/settings.tcl flow/common.tcl $(SDC_FILE) \
	    $(TECH_LEF) $(SC_LEF) $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FROZEN_FILES) $(FROZEN_KIT_FILES) \
	    $(addprefix $(KIT_UPDATE_DIR)/,$(ECO_UPDATE_NAMES))

$(ECO_LAYOUT)/5_final.odb $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/5_final.v &: $(ECO_LAYOUT)/eco.stamp \
    $(ECO_LAYOUT)/frozen_slow.spef $(ECO_LAYOUT)/frozen_fast.spef
	@mkdir -p $(ECO_FROZEN) $(ECO_KIT) $(ECO_LOGS) $(ECO_LAYOUT)/reports
	cp $(FROZEN_LAYOUT)/5_final.odb $(FROZEN_LAYOUT)/5_final.def $(ECO_FROZEN)/
	cp $(FROZEN_LAYOUT)/synth.v $(ECO_LAYOUT)/synth.v
	cp $(FROZEN_KIT_FILES) $(ECO_KIT)/
	@for file in $(ECO_UPDATE_NAMES); do \
	    cmp -s $(KIT_UPDATE_DIR)/$$file $(ECO_KIT)/$$file || cp $(KIT_UPDATE_DIR)/$$file $(ECO_KIT)/ || exit 1; \
	done
	$(ECO_ENV) ECO_START=$(ECO_FROZEN)/5_final.odb RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
	    $(PNR_RUN) eco/run.tcl > $(ECO_LOGS)/eco.log 2>&1 || (tail -20 $(ECO_LOGS)/eco.log; exit 1)

# ----------------------------------------------------------------------------
# Extraction under the kit update
# ----------------------------------------------------------------------------

# The open extractor with the scaled rules, as sign-off extracts the ECO:
# the frozen layout before the ECO, the ECO layout after it.
ECO_RULES_slow := $(ECO_KIT)/rules.max.calibre
ECO_RULES_fast := $(ECO_KIT)/rules.min.calibre
UPDATE_RULES_slow := $(KIT_UPDATE_DIR)/rules.max.calibre
UPDATE_RULES_fast := $(KIT_UPDATE_DIR)/rules.min.calibre

.PRECIOUS: $(ECO_LAYOUT)/frozen_%.spef $(ECO_LAYOUT)/5_final_%.spef

$(ECO_LAYOUT)/frozen_%.spef: $(FROZEN_LAYOUT)/5_final.def $(KIT_UPDATE_FILES) flow/extract.tcl
	@mkdir -p $(ECO_LOGS)
	EXTRACT_DEF=$(FROZEN_LAYOUT)/5_final.def EXTRACT_RULES=$(UPDATE_RULES_$*) EXTRACT_SPEF=$@ KIT_TECH_LEF=$(KIT_TECH_LEF) \
	    ADDITIONAL_LEFS=$(FROZEN_LAYOUT)/kit/$(SRAM).lef $(EXTRACT_RUN) flow/extract.tcl > $(ECO_LOGS)/frozen_extract_$*.log 2>&1 || \
	    (tail -20 $(ECO_LOGS)/frozen_extract_$*.log; exit 1)

$(ECO_LAYOUT)/5_final_%.spef: $(ECO_LAYOUT)/5_final.def flow/extract.tcl
	EXTRACT_DEF=$(ECO_LAYOUT)/5_final.def EXTRACT_RULES=$(ECO_RULES_$*) EXTRACT_SPEF=$@ KIT_TECH_LEF=$(KIT_TECH_LEF) \
	    ADDITIONAL_LEFS=$(ECO_SRAM_LEF) $(EXTRACT_RUN) flow/extract.tcl > $(ECO_LOGS)/5_extract_$*.log 2>&1 || \
	    (tail -20 $(ECO_LOGS)/5_extract_$*.log; exit 1)

$(ECO_LAYOUT)/reports/eco_summary.json: $(ECO_LAYOUT)/5_final_slow.spef $(ECO_LAYOUT)/5_final_fast.spef flow/final_timing.tcl
	$(ECO_ENV) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports SUMMARY_STAGE=eco \
	    DRC_REPORT=$(ECO_LAYOUT)/reports/eco_drc.rpt \
	    $(PNR_RUN) flow/final_timing.tcl > $(ECO_LOGS)/5_final_timing.log 2>&1 || (tail -20 $(ECO_LOGS)/5_final_timing.log; exit 1)

$(ECO_LAYOUT)/5_final.gds: $(ECO_LAYOUT)/5_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_LAYOUT)/5_final.def --out $@ \
	    --lef $(TECH_LEF) $(SC_LEF) $(ECO_SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
	    > $(ECO_LOGS)/5_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/5_gds.log; exit 1)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Banned cells, changed share, macros and clock root against the frozen
# copy, then insertion and skew under the scaled extraction rules.
check-eco-own: eco
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_eco_checks.py
	$(PYTHON) scripts/eco_checks.py --frozen $(ECO_FROZEN)/5_final.def --eco $(ECO_LAYOUT)/5_final.def \
	    --dont-use $(ECO_KIT)/dont_use.txt
	$(ECO_ENV) CLOCK_DB=$(ECO_LAYOUT)/5_final.odb CLOCK_SPEF=$(ECO_LAYOUT)/5_final_slow.spef \
	    CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	    $(CLOCK_REPORT_RUN) scripts/clock_report.tcl
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL=$(ECO_LAYOUT)/5_final.v EQUIV_DIR=$(ECO_LAYOUT)/equiv \
	    EQUIV_SRAM_LIB=$(ECO_SRAM_LIB)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/5_final.v \
	    SCAN_CHAINS=$(FROZEN_LAYOUT)/scan_chains.json CHECKS_DIR=$(ECO_LAYOUT)/checks
