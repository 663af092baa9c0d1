# ============================================================================
# check.mk
# Test command and sign-off of the repository
# ============================================================================

include tools/equiv.mk

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CHECK_OUT      := build/check/$(LEVEL)

# ----------------------------------------------------------------------------
# Prerequisites
# ----------------------------------------------------------------------------

# The test command and the whole sign-off stop before their first step when
# a prerequisite that the README lists is missing, since a missing one would
# otherwise show only after a long build.
PREREQUISITE_ARGS := $(addprefix --command ,signoff openroad klayout verilator yosys yosys-abc tclsh \
                         $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIV)) \
                     --module pytest --module numpy --python-module $(PYTHON_EXE) klayout \
                     --path $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd --path $(SRAM_DIR) --path $(FLOW_HOME) \
                     $(foreach rc,max nom min,--path $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)

ifneq ($(filter check signoff,$(MAKECMDGOALS)),)
ifneq ($(shell $(PYTHON) scripts/prerequisites.py $(PREREQUISITE_ARGS) >&2; echo $$?),0)
$(error a prerequisite is missing)
endif
endif

.PHONY: check check-function check-model check-own check-clock check-layout check-early check-eco check-gate check-banned check-crossings signoff \
        signoff-heze_sqm signoff-heze_sqm12 \
        check-heze_sqm check-heze_sqm12 check-level-heze_sqm check-level-heze_sqm12

# Both levels run side by side, each in a make of its own.
LEVELS := heze_sqm heze_sqm12

check: $(addprefix check-level-,$(LEVELS))
	@echo "CHECK PASS"

# Phony targets take no pattern rule, so each level has its own. Each
# level's checks run in order, since the own checks read the flow's results.
check-level-heze_sqm:
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm check-heze_sqm

check-level-heze_sqm12:
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm12 check-heze_sqm12

check-heze_sqm: check-function check-model check-kit-update check-views-case check-layout check-early check-gate \
                check-own check-eco

check-heze_sqm12: check-function check-layout check-early check-gate check-own probes check-banned check-crossings

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants by the sign-off command
# ----------------------------------------------------------------------------

# A level on the updated kit names the kit update's extraction rules in its
# configuration, which the sign-off command reads before any check.
check-function: $(if $(filter heze_sqm12,$(LEVEL)),$(addprefix $(KIT_UPDATE_DIR)/,rules.max.calibre rules.nom.calibre rules.min.calibre))
	@mkdir -p $(CHECK_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/function

# ----------------------------------------------------------------------------
# Reference model and the gate's own tests
# ----------------------------------------------------------------------------

check-model:
	CLOCK_PICTURE_LEFS="$(TECH_LEF) $(SRAM_DIR)/lef/$(SRAM).lef" \
	    $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_ci_gate.py tests/test_eco_checks.py \
	    tests/test_clock_picture.py tests/test_check_floorplan.py tests/test_banned_cells.py \
	    tests/test_crossing_delay.py

# ----------------------------------------------------------------------------
# Layout at full size through detailed routing
# ----------------------------------------------------------------------------

check-layout: final check-floorplan
	@cmp -s $(BUILD)/power_sources.toml signoff/$(LEVEL).sources.toml || \
	    { echo "feed points differ from the layout's: run make sources"; exit 1; }

check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def --out $(CHECK_OUT)/early

GATE_PREFIX := $(if $(filter heze_sqm12,$(LEVEL)),flow12,flow)

check-gate: final
	$(PYTHON) scripts/ci_gate.py --reports $(REPORTS_DIR) --prefix $(GATE_PREFIX) --stages route final

# ----------------------------------------------------------------------------
# Own checks on the last netlist and layout
# ----------------------------------------------------------------------------

check-own: final latency xcheck scrub metric-off equiv-synth equiv-final scan-shift check-clock

# The insertion and skew script; a miss passes only while signoff/pending
# lists it under the level's own key, and a listed key that no miss uses
# fails.
CLOCK_PENDING_KEY := $(LEVEL)_clock_tree

check-clock: final
	@if $(MAKE) --no-print-directory clock-report; then \
	    if grep -q '^$(CLOCK_PENDING_KEY) ' signoff/pending; then \
	        echo "check-clock: $(CLOCK_PENDING_KEY) is pending but nothing fails"; exit 1; fi; \
	elif grep -q '^$(CLOCK_PENDING_KEY) ' signoff/pending; then \
	    echo "check-clock: miss listed in signoff/pending as $(CLOCK_PENDING_KEY)"; \
	else exit 1; fi

check-eco: final
	$(PYTHON) scripts/eco_headroom.py $(BUILD)/5_final.def

# Delay per mm of every wire of 1 mm or more between two units on the 2,000
# worst setup paths at the slow corner (specification section 15.7).
CROSSING_LIMIT ?= 2.0

check-crossings: final
	$(PYTHON) scripts/crossing_delay.py --paths $(REPORTS_DIR)/5_final_crossings.rpt --def $(BUILD)/5_final.def \
	    --group core_clk --min-length 1000 --limit $(CROSSING_LIMIT) --crossings --core-prefix u_core.

# A level built on the updated kit holds no cell of a banned family.
BANNED_INPUT ?= $(BUILD)/5_final.def

check-banned: final
	$(PYTHON) scripts/banned_cells.py --dont-use $(KIT_UPDATE_DIR)/dont_use.txt $(BANNED_INPUT)

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout, outside CI
# ----------------------------------------------------------------------------

# Every revision from a clean checkout, one whole sign-off run at a time:
# the frozen layout and its own checks, the kit-update ECO and its checks,
# the hand-off views of both and their two sign-off runs, then the
# twelve-channel level with its own checks, its views and its sign-off run.
signoff:
	+$(MAKE) --no-print-directory LEVEL=heze_sqm signoff-heze_sqm
	+$(MAKE) --no-print-directory LEVEL=heze_sqm12 signoff-heze_sqm12

signoff-heze_sqm: gds check-own check-eco check-eco-own views check-views
	$(MAKE) --no-print-directory views check-views VIEW_LAYOUT=$(ECO_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/heze_sqm
	signoff run signoff/heze_sqm_eco.toml --out build/signoff/heze_sqm_eco

signoff-heze_sqm12: gds check-own probes check-banned check-crossings views check-views
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/heze_sqm12
