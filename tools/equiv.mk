# ============================================================================
# equiv.mk
# Equivalence of the netlists against the RTL
# ============================================================================

# An include placed before the first rule must not take the default goal
EQUIV_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON  ?= python3
SYNTH   ?= gatesyn
EQUIV   ?= eqcheck

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ifeq ($(LEVEL),heze_sqm12)
EQUIV_DIR      ?= build/equiv12
endif
EQUIV_DIR      ?= build/equiv
EQUIV_TOP      ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["top"])')
EQUIV_RTL      ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
EQUIV_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_SRAM_LIB ?= $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_SYNTH    ?= $(BUILD)/synth.v
EQUIV_FINAL    ?= $(BUILD)/5_final.v
EQUIV_JOB      := tools/equiv_job.yaml

# Seconds before the whole run is stopped, above the job's own budget
EQUIV_TIMEOUT  ?= 2400

# ----------------------------------------------------------------------------
# Reference, netlist copy and proof
# ----------------------------------------------------------------------------

EQUIV_TOPS      = "verilog_design1_top: '$(EQUIV_TOP)'" "verilog_design2_top: '$(EQUIV_TOP)'"

# $(1) run name, $(2) netlist, $(3) outputs to remove, $(4) job lines to add.
# The checker refuses symbolic links on its paths and inputs in its working
# folder, so it runs in the physical folder with the inputs in in/ below it.
define equiv_run
	@test -f $(2) || { echo "equiv-$(1): missing netlist $(2)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@cp $(EQUIV_CELL_LIB) $(EQUIV_DIR)/$(1)/in/cells.lib
	@cp $(EQUIV_SRAM_LIB) $(EQUIV_DIR)/$(1)/in/sram.lib
	@$(SYNTH) ref --top $(EQUIV_TOP) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) \
	    $(foreach port,$(3),--remove-port $(port)) \
	    -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
	    $(EQUIV_RTL) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; echo "equiv-$(1): reference not written"; exit 1; }
	@$(if $(3),$(PYTHON) scripts/drop_ports.py --top $(EQUIV_TOP) $(foreach port,$(3),--port $(port)),cp) \
	    $(2) $(EQUIV_DIR)/$(1)/in/net.v
	@{ cat $(EQUIV_JOB); printf '%s\n' $(EQUIV_TOPS) $(4); } > $(EQUIV_DIR)/$(1)/job.yaml
	@cd -P $(EQUIV_DIR)/$(1) && start=$$(date +%s); status=0; \
	timeout $(EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	echo "equiv-$(1): $$(( $$(date +%s) - start )) s, exit $$status" >> run.log; \
	grep -h 'Verdict:' run.log | sed 's/^.*\] //'; tail -n 1 run.log; \
	case $$status in \
	    0) ;; \
	    1|2) grep -h 'diagnosis:' run.log | sed 's/^.*\] //' | head -n 12; \
	       echo "equiv-$(1): no proof, see $(EQUIV_DIR)/$(1)/report.json"; exit 1 ;; \
	    124) echo "equiv-$(1): stopped after $(EQUIV_TIMEOUT) s"; exit 1 ;; \
	    *) tail -n 20 run.log; echo "equiv-$(1): the check could not run"; exit 1 ;; \
	esac
endef

.PHONY: equiv-synth equiv-final

equiv-synth:
	$(call equiv_run,synth,$(EQUIV_SYNTH),,)

# Scan is compared in functional mode: both test inputs are held at 0, and
# the chain outputs, tied low in the RTL, are taken off both designs. The
# layout clones the channels' clock gates, so a register may take a copy of
# its gate.
EQUIV_HOLD := 'constants:       {scan_en: 0, test_mode: 0}' 'cloned_gates:    allow'

equiv-final:
	$(call equiv_run,final,$(EQUIV_FINAL),scan_out,$(EQUIV_HOLD))

.DEFAULT_GOAL := $(EQUIV_DEFAULT_GOAL)
