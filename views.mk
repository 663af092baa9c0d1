# ============================================================================
# views.mk
# Hand-off views of a routed layout
# ============================================================================

# The kit and design variables come from the Makefile, which must be read
# first, since prerequisites are expanded as the rules are read.
ifeq ($(and $(SRAM_LIB),$(DESIGN_NAME)),)
$(error views.mk must be included after the kit and design variables)
endif

# A make of another level passes its own layout folder down in the
# environment, which must not stand for this level's.
ifeq ($(origin VIEW_LAYOUT),environment)
VIEW_LAYOUT   := $(BUILD)
endif
VIEW_LAYOUT   ?= $(BUILD)
VIEWS         := $(VIEW_LAYOUT)/views
VIEW_STAMPS   := $(VIEWS)/stamps
VIEW_LOGS     := $(VIEWS)/logs
VIEW_THREADS  ?= 4
VIEWS_RUN      = openroad -no_splash -exit -threads $(VIEW_THREADS)

VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_NAME     := $(VIEWS)/$(DESIGN_NAME)

export VIEW_LAYOUT
export VIEWS_DIR    = $(VIEWS)
export VIEW_CORNERS

.PHONY: views check-views check-views-case
.PRECIOUS: $(VIEW_STAMPS)/corner_%.stamp $(VIEW_STAMPS)/mode_%.stamp

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Every corner reads the SRAM's typical view, the only one the kit has.
export VIEW_LIBS_ss_100C_1v60 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export VIEW_LIBS_tt_025C_1v80 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)
export VIEW_LIBS_ff_n40C_1v95 = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# A layout folder with scaled rules of its own in kit/ (the kit-update ECO)
# is extracted with those, any other with the kit's. heze_sqm12 always takes
# its own, so that a missing rule file stops the corner instead of falling
# back to the kit's rules.
ifeq ($(LEVEL),heze_sqm12)
VIEW_RULES ?= $(VIEW_LAYOUT)/kit/rules
else
VIEW_RULES ?= $(if $(wildcard $(VIEW_LAYOUT)/kit/rules.max.calibre),$(VIEW_LAYOUT)/kit/rules,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A)
endif
export VIEW_RULES_ss_100C_1v60 = $(VIEW_RULES).max.calibre
export VIEW_RULES_tt_025C_1v80 = $(VIEW_RULES).nom.calibre
export VIEW_RULES_ff_n40C_1v95 = $(VIEW_RULES).min.calibre

# The kit's technology LEF gives the cut resistances that extraction adds.
export KIT_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

VIEW_LAYOUT_INPUTS  = flow/views.tcl flow/settings.tcl $(LEVEL_INPUTS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(VIEW_LAYOUT)/5_final.def

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------

views: $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME).lef $(VIEW_NAME).pwr.v \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME).$(corner).lib $(VIEW_NAME).$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(VIEW_NAME).$(mode).sdc)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(VIEW_STAMPS)/gds.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEW_LAYOUT)/5_final.gds

$(VIEW_NAME).gds: $(VIEW_STAMPS)/gds.stamp
	cp $(VIEW_LAYOUT)/5_final.gds $@

$(VIEW_STAMPS)/netlist.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEW_LAYOUT)/5_final.v

$(VIEW_NAME).v: $(VIEW_STAMPS)/netlist.stamp
	cp $(VIEW_LAYOUT)/5_final.v $@

# ----------------------------------------------------------------------------
# Abstract and netlist with supplies
# ----------------------------------------------------------------------------

$(VIEW_STAMPS)/abstract.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEW_LAYOUT_INPUTS)

$(VIEW_NAME).lef $(VIEW_NAME).pwr.v &: $(VIEW_STAMPS)/abstract.stamp
	@mkdir -p $(VIEW_LOGS)
	VIEW_STEP=abstract $(VIEWS_RUN) flow/views.tcl > $(VIEW_LOGS)/abstract.log 2>&1 || (tail -20 $(VIEW_LOGS)/abstract.log; exit 1)
	VIEW_STEP=abstract_check $(VIEWS_RUN) flow/views.tcl > $(VIEW_LOGS)/abstract_check.log 2>&1 || \
	    (tail -20 $(VIEW_LOGS)/abstract_check.log; rm -f $(VIEW_NAME).lef; exit 1)
	@grep '^views:' $(VIEW_LOGS)/abstract_check.log

# ----------------------------------------------------------------------------
# Timing model and parasitics by corner
# ----------------------------------------------------------------------------

$(VIEW_STAMPS)/corner_%.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ =$* $(VIEW_LAYOUT_INPUTS) flow/views.sdc constraints/func.sdc \
	    $(VIEW_LIBS_$*) $(VIEW_RULES_$*) $(KIT_TECH_LEF)

$(VIEW_NAME).%.lib $(VIEW_NAME).%.spef: $(VIEW_STAMPS)/corner_%.stamp
	@mkdir -p $(VIEW_LOGS)
	VIEW_STEP=corner VIEW_CORNER=$* $(VIEWS_RUN) flow/views.tcl > $(VIEW_LOGS)/corner_$*.log 2>&1 || \
	    (tail -20 $(VIEW_LOGS)/corner_$*.log; rm -f $(VIEW_NAME).$*.lib $(VIEW_NAME).$*.spef; exit 1)
	VIEW_STEP=model_check VIEW_CORNER=$* $(VIEWS_RUN) flow/views.tcl > $(VIEW_LOGS)/model_check_$*.log 2>&1 || \
	    (tail -20 $(VIEW_LOGS)/model_check_$*.log; rm -f $(VIEW_NAME).$*.lib; exit 1)
	@grep '^views:' $(VIEW_LOGS)/model_check_$*.log

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

$(VIEW_STAMPS)/mode_%.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ =$* $(VIEW_LAYOUT_INPUTS) constraints/$*.sdc \
	    $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))

$(VIEW_NAME).%.sdc: $(VIEW_STAMPS)/mode_%.stamp $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME).$(corner).spef)
	@mkdir -p $(VIEW_LOGS)
	VIEW_STEP=mode VIEW_MODE=$* $(VIEWS_RUN) flow/views.tcl > $(VIEW_LOGS)/mode_$*.log 2>&1 || \
	    (tail -20 $(VIEW_LOGS)/mode_$*.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The bad case holds views named heze_sqm at every level.
VIEW_CASE        := tests/cases/views
VIEW_CASE_DESIGN := heze_sqm

check-views: check-views-case views
	$(PYTHON) scripts/check_views.py --layout $(VIEW_LAYOUT) --design $(DESIGN_NAME) \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

# The bad view set must fail with exactly the findings listed for it.
check-views-case:
	@mkdir -p $(VIEW_LOGS)
	@status=0; $(PYTHON) scripts/check_views.py --layout $(VIEW_CASE)/bad --design $(VIEW_CASE_DESIGN) \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) > $(VIEW_LOGS)/check_bad_case.log 2>&1 || status=$$?; \
	grep '^VIEWS FAIL' $(VIEW_LOGS)/check_bad_case.log > $(VIEW_LOGS)/check_bad_case.fail; \
	if [ $$status -ne 1 ] || ! grep -v '^#' $(VIEW_CASE)/bad.expected | diff - $(VIEW_LOGS)/check_bad_case.fail; then \
	    cat $(VIEW_LOGS)/check_bad_case.log; echo "VIEWS FAIL the bad case gave exit $$status or other findings"; exit 1; fi
	@echo "VIEWS bad case failed as expected"
