# ============================================================================
# kit_update.mk
# Kit-update cell ban, extraction rules and layer RC
# ============================================================================

# The kit's paths come from the Makefile's kit section, which must be read
# first, since prerequisites are expanded as the rules are read.
ifeq ($(PLATFORM_DIR),)
$(error kit_update.mk must be included after the kit variables)
endif

KIT_UPDATE_DIR     ?= build/heze_sqm_eco/kit
KIT_PREVIEW_DIR    ?= build/heze_sqm_eco/preview_rc
KIT_PREVIEW_DEF    ?= $(BUILD)/5_final.def
KIT_RULES_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane

KIT_UPDATE_INPUTS  := $(foreach corner,tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95,$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
                      $(foreach corner,max nom min,$(KIT_RULES_DIR)/rules.openrcx.sky130A.$(corner).calibre) \
                      $(PLATFORM_DIR)/setRC.tcl $(TECH_LEF)
KIT_UPDATE_FILES   := $(addprefix $(KIT_UPDATE_DIR)/,dont_use.txt dont_use.tcl layer_rc.tcl kit_update.json \
                      rules.max.calibre rules.nom.calibre rules.min.calibre)

.PHONY: kit-update check-kit-update kit-update-preview-rc

# ----------------------------------------------------------------------------
# Kit-update files
# ----------------------------------------------------------------------------

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_DIR)/kit_update.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/kit_update.py $(KIT_UPDATE_INPUTS)

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_DIR)/kit_update.stamp
	$(PYTHON) scripts/kit_update.py --pdk-root $(PDK_ROOT) --setrc $(PLATFORM_DIR)/setRC.tcl \
	    --tech-lef $(TECH_LEF) --out $(KIT_UPDATE_DIR)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-kit-update:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_kit_update.py

# Extracts the frozen layout twice, about five minutes. The layout is not a
# prerequisite, so that this target never starts the layout flow.
kit-update-preview-rc: $(KIT_UPDATE_FILES)
	@test -f $(KIT_PREVIEW_DEF) || { echo "missing layout $(KIT_PREVIEW_DEF)"; exit 1; }
	@mkdir -p $(KIT_PREVIEW_DIR)
	CHECK_DEF=$(KIT_PREVIEW_DEF) CHECK_OUT=$(KIT_PREVIEW_DIR) \
	    KIT_RULES=$(KIT_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	    SCALED_RULES=$(KIT_UPDATE_DIR)/rules.max.calibre \
	    openroad -no_splash -exit scripts/kit_update_check.tcl \
	    > $(KIT_PREVIEW_DIR)/check.log 2>&1 || (tail -20 $(KIT_PREVIEW_DIR)/check.log; exit 1)
	$(PYTHON) scripts/kit_update_compare.py --nets $(KIT_PREVIEW_DIR)/nets.tsv \
	    --kit $(KIT_PREVIEW_DIR)/kit.spef --scaled $(KIT_PREVIEW_DIR)/scaled.spef \
	    > $(KIT_PREVIEW_DIR)/compare.rpt || (cat $(KIT_PREVIEW_DIR)/compare.rpt; exit 1)
	@cat $(KIT_PREVIEW_DIR)/compare.rpt
