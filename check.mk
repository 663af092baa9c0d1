# ============================================================================
# check.mk
# Test command and sign-off of the repository
# ============================================================================

include tools/equiv.mk

SIGNOFF_CONFIG := signoff/heze_sqm.toml
CHECK_OUT      := build/check

.PHONY: check check-function check-model check-own check-layout check-early check-eco check-gate signoff

check: check-function check-model check-kit-update check-views-case check-layout check-early check-gate check-own check-eco
	@echo "CHECK PASS"

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants by the sign-off command
# ----------------------------------------------------------------------------

check-function:
	@mkdir -p $(CHECK_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/function

# ----------------------------------------------------------------------------
# Reference model and the gate's own tests
# ----------------------------------------------------------------------------

check-model:
	CLOCK_PICTURE_LEFS="$(TECH_LEF) $(SRAM_DIR)/lef/$(SRAM).lef" \
	    $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_ci_gate.py tests/test_eco_checks.py \
	    tests/test_clock_picture.py

# ----------------------------------------------------------------------------
# Layout at full size through detailed routing
# ----------------------------------------------------------------------------

check-layout: final check-floorplan
	@cmp -s $(BUILD)/power_sources.toml signoff/heze_sqm.sources.toml || \
	    { echo "feed points differ from the layout's: run make sources"; exit 1; }

check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def --out $(CHECK_OUT)/early

check-gate: final
	$(PYTHON) scripts/ci_gate.py --stages route final

# ----------------------------------------------------------------------------
# Own checks on the last netlist and layout
# ----------------------------------------------------------------------------

check-own: final latency xcheck scrub equiv-synth equiv-final scan-shift clock-report

check-eco: final
	$(PYTHON) scripts/eco_headroom.py $(BUILD)/5_final.def

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout, outside CI
# ----------------------------------------------------------------------------

# Both revisions from a clean checkout: the frozen layout and its own checks,
# the kit-update ECO and its checks, the hand-off views of both, then the
# two whole sign-off runs.
signoff: gds check-own check-eco check-eco-own views check-views
	$(MAKE) --no-print-directory views check-views VIEW_LAYOUT=$(ECO_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/heze_sqm
	signoff run signoff/heze_sqm_eco.toml --out build/signoff/heze_sqm_eco
