# ============================================================================
# sim.mk
# Simulator runs of the latency, X, scrub restart and scan checks
# ============================================================================

# An include placed before the first rule must not take the default goal
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON    ?= python3
SIMULATOR ?= poppy

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# The testbenches default to heze_sqm. heze_sqm12 wraps the same core as
# u_core, so the inner signals that they watch lie one level deeper. The top
# comes from the level's design file; the core's instance, channel count and
# stage parameters are set in the level's top module, which the design file
# does not describe.
ifeq ($(LEVEL),heze_sqm12)
CHECKS_DIR        ?= build/checks12
SIM_TOP_NAME      := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
SIM_LEVEL_DEFINES := +define+SQM_TOP=$(SIM_TOP_NAME) +define+SQM_CORE=dut.u_core +define+SQM_CHANNELS=12 \
                     +define+SQM_RESET_RELEASE=1 +define+SQM_READ_STAGE=1
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

CHECKS_DIR    ?= build/checks
SIM_RTL       ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SIM_CELL_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS    := $(SIM_CELL_DIR)/primitives.v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v \
                 tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

SIM_DEFINES   := +define+FUNCTIONAL +define+UNIT_DELAY=
SIM_SEED      ?= 1
SIM_THREADS   ?= 2
SIM_TIMEOUT   ?= 600
LATENCY_LIMIT ?= 8

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# $(1) check folder, $(2) testbench top, $(3) plusargs, $(4) result prefix,
# $(5) line that must also be present.
# A run passes only on exit 0 with a PASS line, no FAIL line and line $(5).
define sim_check
	@mkdir -p $(CHECKS_DIR)/$(1)
	@printf '%s\n' $(SIM_DEFINES) $(SIM_LEVEL_DEFINES) $(SIM_MODELS) $(SIM_RTL) tests/$(1)/$(2).sv \
	    > $(CHECKS_DIR)/$(1)/files.f
	@log=$(CHECKS_DIR)/$(1)/$(1).log; status=0; \
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(CHECKS_DIR)/$(1)/files.f --top $(2) \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3) > $$log 2>&1 || status=$$?; \
	grep -E '^(ERROR|$(4))' $$log; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^$(4)' $$log || tail -n 20 $$log; \
	    echo "$(1): simulator exit $$status, log in $$log"; exit 1; \
	elif grep -q '^$(4) FAIL' $$log || ! grep -q '^$(4) PASS' $$log; then \
	    echo "$(1): no pass, log in $$log"; exit 1; \
	elif ! grep -Eq '$(5)' $$log; then \
	    echo "$(1): result line missing, log in $$log"; exit 1; \
	fi
endef

.PHONY: latency xcheck scrub metric-off core-reset-split

latency:
	$(call sim_check,latency,latency_tb,+limit=$(LATENCY_LIMIT),LATENCY,^LATENCY max_edges [0-9]+$$)

xcheck:
	$(call sim_check,xcheck,xcheck_tb,,XCHECK,^XCHECK PASS$$)

scrub:
	$(call sim_check,scrub,scrub_restart_tb,,SCRUB,^SCRUB restart 2 cases$$)

metric-off:
	$(call sim_check,metric_off,metric_off_tb,,METRICOFF,^METRICOFF PASS [0-9]+ cases$$)

core-reset-split:
	$(call sim_check,core_reset,core_reset_split_tb,,CORESPLIT,^CORESPLIT PASS 3 cases$$)

# ----------------------------------------------------------------------------
# Inner checks of the derivative's testbench
# ----------------------------------------------------------------------------

# Every run of the level's bench, with the probes that the sign-off bench
# leaves out. A run passes on exit 0 with BENCH PASS, a PROBES line and no
# ERROR or PROBES FAIL line.
PROBE_BENCH = $(PYTHON) -c 'import json, sys; bench = json.load(open("$(DESIGN_FILE)"))["bench"]; \
                  print(bench[sys.argv[1]] if sys.argv[1] == "top" else "\n".join(bench[sys.argv[1]]))'

.PHONY: probes

probes:
	@test "$(LEVEL)" = heze_sqm12 || { echo "probes: only heze_sqm12 has the read stages and release flops"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/probes
	@printf '%s\n' $(SIM_DEFINES) +define+SQM_TB_PROBES +incdir+tb +incdir+tb/models $(SIM_MODELS) $(SIM_RTL) \
	    $$($(PROBE_BENCH) files | grep -v '^tb/models/') > $(CHECKS_DIR)/probes/files.f
	@top=$$($(PROBE_BENCH) top); $(PROBE_BENCH) plusargs | { failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); log=$(CHECKS_DIR)/probes/run$$number.log; status=0; \
	    timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(CHECKS_DIR)/probes/files.f --top $$top \
	        --seed $(SIM_SEED) --threads $(SIM_THREADS) $$plusargs > $$log 2>&1 < /dev/null || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^PROBES resets' $$log && \
	       ! grep -Eq '^(ERROR|PROBES FAIL)' $$log; then \
	        echo "PROBES PASS $$plusargs: $$(grep '^PROBES resets' $$log | cut -d' ' -f2-)"; \
	    else \
	        grep -E '^(ERROR|PROBES FAIL)' $$log | head -5; \
	        echo "PROBES FAIL $$plusargs: exit $$status, log in $$log"; failed=1; \
	    fi; \
	done; exit $$failed; }

# ----------------------------------------------------------------------------
# Workload activity of a netlist for the register census
# ----------------------------------------------------------------------------

# The bench's workload run on a synthesized or final netlist, with the toggle
# counts of every net of the design written as SAIF. The activity file is
# kept only when the run exits 0 with BENCH PASS and no ERROR line.
CENSUS_NETLIST  ?= $(BUILD)/synth.v
CENSUS_DIR      ?= build/census/$(notdir $(patsubst %/,%,$(dir $(CENSUS_NETLIST))))
CENSUS_STEM     := $(CENSUS_DIR)/$(basename $(notdir $(CENSUS_NETLIST)))
CENSUS_ACTIVITY ?= $(CENSUS_STEM)_workload.saif
CENSUS_RUN      ?= +test=workload
CENSUS_TIMEOUT  ?= 1800

$(CENSUS_STEM)_workload.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CENSUS_NETLIST) $(SIM_MODELS) $(DESIGN_FILE) \
	    $(wildcard tb/*.sv tb/*.svh) '=$(CENSUS_RUN)' '=$(SIM_DEFINES)' =$(SIM_SEED)

$(CENSUS_ACTIVITY): $(CENSUS_STEM)_workload.stamp
	@printf '%s\n' $(SIM_DEFINES) +incdir+tb +incdir+tb/models $(SIM_MODELS) $(CENSUS_NETLIST) \
	    $$($(PROBE_BENCH) files | grep -v '^tb/models/') > $(CENSUS_STEM)_workload.f
	@top=$$($(PROBE_BENCH) top); log=$(CENSUS_STEM)_workload.log; status=0; rm -f $@ $@.part; \
	timeout $(CENSUS_TIMEOUT) $(SIMULATOR) sim -f $(CENSUS_STEM)_workload.f --top $$top --timescale 1ns/1ps \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) $(CENSUS_RUN) \
	    --activity $@.part --activity-scope $$top.dut > $$log 2>&1 < /dev/null || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q '^ERROR' $$log || [ ! -s $@.part ]; then \
	    grep -E '^(ERROR|BENCH)' $$log | head -5; rm -f $@.part; \
	    echo "census: workload run failed, exit $$status, log in $$log"; exit 1; \
	fi; \
	mv $@.part $@; echo "census: activity of $(CENSUS_NETLIST) in $@"

# ----------------------------------------------------------------------------
# Scan shift on the stitched netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST  ?= $(BUILD)/5_final.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.json
SCAN_SEED     ?= 1
SCAN_ARGS      = --timescale 1ns/1ps +chains=$(CHECKS_DIR)/scan/scan_chains.memh \
                 +pattern=$(CHECKS_DIR)/scan/scan_pattern.memh \
                 +shifts=$$(cat $(CHECKS_DIR)/scan/scan_shifts.txt)

# Flops get a unit delay on Q, so that a shift never races a clock edge that
# arrives through zero-delay tree buffers or clock gates.
scan-shift: SIM_DEFINES := +define+FUNCTIONAL +define+UNIT_DELAY=\#1
scan-shift: SIM_RTL      = $(SCAN_NETLIST)

.PHONY: scan-shift

scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: missing netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@$(PYTHON) scripts/scan_pattern.py --seed $(SCAN_SEED) $(SCAN_CHAINS) $(CHECKS_DIR)/scan
	$(call sim_check,scan,scan_shift_tb,$(SCAN_ARGS),SCAN,^SCAN chain 23 length [0-9]+ ok$$)

.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
