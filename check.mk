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
        signoff-runs signoff-prepare-heze_sqm signoff-prepare-heze_sqm_eco signoff-prepare-heze_sqm12 \
        signoff-run-heze_sqm signoff-run-heze_sqm_eco signoff-run-heze_sqm12 signoff-compare \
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
	    tests/test_crossing_delay.py tests/test_report_tools.py tests/test_register_census.py \
	    tests/test_power_by_unit.py tests/test_sram_power.py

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

check-own: final latency xcheck scrub metric-off core-reset-split equiv-synth equiv-final scan-shift check-clock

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

# Every revision from a clean checkout: the frozen layout with its own
# checks, the kit-update ECO with its checks, the twelve-channel level with
# its own checks, the hand-off views of all three with their check, and the
# three whole sign-off runs under the release bars. Each preparation runs in
# a make of its own, in order, and each sign-off run waits only for its own
# revision's preparation; the ECO's waits for the frozen layout's, which it
# starts from.
#
# Whole sign-off runs go side by side only as far as memory allows. The
# peaks below are the proportional set size of a whole run's process tree
# at SIGNOFF_CORES cores, measured by scripts/peak_memory.py (runs 65 to 68),
# and a preparation took at most 3.3 GiB. Up to three jobs run at once, so
# that the preparations go beside the sign-off runs. The two nine-channel
# runs go one after the other. The twelve-channel run goes beside them only
# when the two largest peaks and one preparation fit the machine's memory,
# and after them otherwise.
SIGNOFF_CORES      ?= 4
SIGNOFF_PEAK_GIB   := heze_sqm:23.2 heze_sqm_eco:27.8 heze_sqm12:29.4
SIGNOFF_BESIDE_GIB ?= 4
MACHINE_GIB        := $(shell awk '/^MemTotal:/ {printf "%.1f", $$2 / 1048576}' /proc/meminfo)
SIGNOFF_PEAKS      := $(foreach peak,$(SIGNOFF_PEAK_GIB),$(lastword $(subst :, ,$(peak))))
SIGNOFF_PAIR_GIB   := $(shell printf '%s\n' $(SIGNOFF_PEAKS) | sort -n | tail -2 | awk '{sum += $$1} END {printf "%.1f", sum}')
SIGNOFF_ONE_GIB    := $(shell printf '%s\n' $(SIGNOFF_PEAKS) | sort -n | tail -1)
SIGNOFF_SIDE       ?= $(shell awk 'BEGIN {print ($(SIGNOFF_PAIR_GIB) + $(SIGNOFF_BESIDE_GIB) <= $(MACHINE_GIB)) ? 2 : 1}')
SIGNOFF_JOBS       ?= $(shell awk 'BEGIN {print ($(SIGNOFF_ONE_GIB) + 2 * $(SIGNOFF_BESIDE_GIB) <= $(MACHINE_GIB)) ? 3 : 1}')

# A run's log and the memory it took stand beside its report folder, which
# the run empties first.
SIGNOFF_RUN = $(PYTHON) scripts/peak_memory.py --log build/signoff/$(1).mem -- \
                  signoff run $(2) --release -j $(SIGNOFF_CORES) --out build/signoff/$(1) 2>&1 | \
                  tee build/signoff/$(1).log; exit $${PIPESTATUS[0]}

signoff:
	@echo "signoff: $(SIGNOFF_JOBS) job(s) and $(SIGNOFF_SIDE) whole sign-off run(s) at a time" \
	    "(largest peak $(SIGNOFF_ONE_GIB) GiB, two largest $(SIGNOFF_PAIR_GIB) GiB," \
	    "$(SIGNOFF_BESIDE_GIB) GiB for a preparation, $(MACHINE_GIB) GiB in the machine)"
	+$(MAKE) -j$(SIGNOFF_JOBS) --no-print-directory signoff-runs
	@for name in heze_sqm heze_sqm_eco heze_sqm12; do \
	    echo "$$name: $$(grep '^SIGNOFF' build/signoff/$$name.log)," \
	        "peak $$(awk '/^peak_pss_gib/ {print $$2}' build/signoff/$$name.mem) GiB," \
	        "$$(awk '/^wall_s/ {printf "%d min", $$2 / 60}' build/signoff/$$name.mem)"; \
	done
	+$(MAKE) --no-print-directory signoff-compare

# Each revision's report against the committed digest of its release run:
# verdict, check statuses, figures and inputs' SHA-256 (the time a step took
# and the time-stamped GDS may differ).
signoff-compare:
	@for name in heze_sqm heze_sqm_eco heze_sqm12; do \
	    echo "$$name: against runs/reports/$$name.json"; \
	    $(PYTHON) scripts/compare_reports.py runs/reports/$$name.json \
	        build/signoff/$$name/report.json --ignore-input '*.gds' || exit 1; \
	done

signoff-runs: signoff-run-heze_sqm signoff-run-heze_sqm_eco signoff-run-heze_sqm12

signoff-prepare-heze_sqm:
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm gds check-own views check-views

signoff-prepare-heze_sqm_eco: signoff-prepare-heze_sqm
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm check-eco check-eco-own
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm views check-views VIEW_LAYOUT=$(ECO_LAYOUT)

signoff-prepare-heze_sqm12:
	+$(MAKE) -j1 --no-print-directory LEVEL=heze_sqm12 gds check-own probes check-banned check-crossings \
	    views check-views

signoff-run-heze_sqm: SHELL := /bin/bash
signoff-run-heze_sqm: signoff-prepare-heze_sqm
	@mkdir -p build/signoff
	$(call SIGNOFF_RUN,heze_sqm,signoff/heze_sqm.toml)

signoff-run-heze_sqm_eco: SHELL := /bin/bash
signoff-run-heze_sqm_eco: signoff-prepare-heze_sqm_eco | signoff-run-heze_sqm
	@mkdir -p build/signoff
	$(call SIGNOFF_RUN,heze_sqm_eco,signoff/heze_sqm_eco.toml)

signoff-run-heze_sqm12: SHELL := /bin/bash
signoff-run-heze_sqm12: signoff-prepare-heze_sqm12 $(if $(filter 1,$(SIGNOFF_SIDE)),| signoff-run-heze_sqm_eco)
	@mkdir -p build/signoff
	$(call SIGNOFF_RUN,heze_sqm12,signoff/heze_sqm12.toml)
	$(PYTHON) scripts/sram_power.py build/signoff/heze_sqm12

# Each SRAM's own power on the workload against the 3 mW of the IR budget,
# from a sign-off report (default: the whole run's)
SRAM_POWER_REPORT ?= build/signoff/$(LEVEL)

.PHONY: check-sram-power

check-sram-power:
	$(PYTHON) scripts/sram_power.py $(SRAM_POWER_REPORT)
