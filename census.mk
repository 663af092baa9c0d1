# ============================================================================
# census.mk
# Register census of a netlist on the workload run
# ============================================================================

# The netlist (CENSUS_NETLIST, by default the level's synthesized one), its
# folder under build/census and the simulator run that writes its activity
# are set in the simulator include. The report is written beside the
# activity file.
CENSUS_PREFIX := $(if $(filter heze_sqm12,$(LEVEL)),u_core.,)
CENSUS_REPORT ?= $(CENSUS_STEM)_census.txt

.PHONY: census

census: $(CENSUS_ACTIVITY)
	$(PYTHON) scripts/register_census.py --netlist $(CENSUS_NETLIST) --activity $(CENSUS_ACTIVITY) \
	    --prefix '$(CENSUS_PREFIX)' > $(CENSUS_REPORT) || { cat $(CENSUS_REPORT); rm -f $(CENSUS_REPORT); exit 1; }
	@cat $(CENSUS_REPORT)
