# Gate-level simulations of a layout netlist

ODB ?= $(FLOW_RESULTS)/6_final.odb
NETLIST_SIMS = build/netlist-sims
NETLIST_CASES = tests/cases/netlist
NETLIST_PYTHON = $(or $(PYTHON_EXE),python3)
BREAK_DATABASE = openroad -no_init -no_splash -exit -python

.PHONY: netlist-sims scan-shift scan-shift-bad reset-xcheck-netlist reset-xcheck-bad occ-pulse-netlist occ-pulse-bad \
  occ-pulse-sdf occ-pulse-sdf-bad

# Run a check on a broken input; it must fail, and its log must name the fault ($(1) log, $(2) command, $(3) pattern)
define expect_failure
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a broken input"; exit 1; fi; \
	grep -Eq '$(3)' $(1) || { echo "$(1): the check failed, but not on the broken part"; exit 1; }; \
	echo "$(1): failed as expected"
endef

netlist-sims: scan-shift scan-shift-bad reset-xcheck-netlist reset-xcheck-bad occ-pulse-netlist occ-pulse-bad \
  occ-pulse-sdf occ-pulse-sdf-bad

# Shift a pattern through every chain
scan-shift:
	$(NETLIST_PYTHON) scripts/scan_shift_sim.py $(ODB) --build $(NETLIST_SIMS)/scan_shift

scan-shift-bad:
	@mkdir -p $(NETLIST_SIMS)/scan_shift_bad
	$(BREAK_DATABASE) $(NETLIST_CASES)/break_scan_enable.py $(ODB) $(NETLIST_SIMS)/scan_shift_bad/broken.odb
	$(call expect_failure,$(NETLIST_SIMS)/scan_shift_bad/run.log,\
	  $(NETLIST_PYTHON) scripts/scan_shift_sim.py $(NETLIST_SIMS)/scan_shift_bad/broken.odb \
	  --build $(NETLIST_SIMS)/scan_shift_bad,^SCAN SHIFT FAIL: 1 of [0-9]+ chains wrong)

# Check the control outputs after each reset
reset-xcheck-netlist:
	scripts/reset_xcheck.sh --odb $(ODB) --build $(NETLIST_SIMS)/reset_xcheck

reset-xcheck-bad:
	@mkdir -p $(NETLIST_SIMS)/reset_xcheck_bad
	$(BREAK_DATABASE) $(NETLIST_CASES)/float_reset.py $(ODB) $(NETLIST_SIMS)/reset_xcheck_bad/broken.odb
	$(call expect_failure,$(NETLIST_SIMS)/reset_xcheck_bad/run.log,\
	  scripts/reset_xcheck.sh --odb $(NETLIST_SIMS)/reset_xcheck_bad/broken.odb \
	  --build $(NETLIST_SIMS)/reset_xcheck_bad,^FAIL tx_send_ready is x)

# Count the clock pulses of every domain through shift and capture
occ-pulse-netlist:
	$(NETLIST_PYTHON) scripts/occ_pulse_sim.py --odb $(ODB) --build $(NETLIST_SIMS)/occ_pulse

occ-pulse-bad:
	@mkdir -p $(NETLIST_SIMS)/occ_pulse_bad
	$(BREAK_DATABASE) $(NETLIST_CASES)/bypass_scan_gate.py $(ODB) $(NETLIST_SIMS)/occ_pulse_bad/broken.odb
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_bad/run.log,\
	  $(NETLIST_PYTHON) scripts/occ_pulse_sim.py --odb $(NETLIST_SIMS)/occ_pulse_bad/broken.odb \
	  --build $(NETLIST_SIMS)/occ_pulse_bad,^FAIL clk_core capture: 4 pulses)
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_three/run.log,\
	  $(NETLIST_PYTHON) scripts/occ_pulse_sim.py --patch tests/cases/occ_three_pulses.patch \
	  --build $(NETLIST_SIMS)/occ_pulse_three,^FAIL clk_tx capture: 3 pulses)
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_unqualified/run.log,\
	  $(NETLIST_PYTHON) scripts/occ_pulse_sim.py --patch tests/cases/occ_unqualified_select.patch \
	  --build $(NETLIST_SIMS)/occ_pulse_unqualified,^FAIL unknown clock)
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_open/run.log,\
	  $(NETLIST_PYTHON) scripts/occ_pulse_sim.py --patch tests/cases/occ_scan_path_open.patch \
	  --build $(NETLIST_SIMS)/occ_pulse_open,^FAIL clk_core scan_en low: scan_clk edge)

# Count the pulses again with SS and FF delays from the layout
# Parasitics come from the SPEF beside the database where there is one, else from placement.
OCC_SPEF ?= $(wildcard $(ODB:.odb=.spef))
OCC_SDF_RUN = $(NETLIST_PYTHON) scripts/occ_pulse_sim.py --odb $(ODB) $(if $(OCC_SPEF),--spef $(OCC_SPEF)) --timeout 3600

occ-pulse-sdf:
	$(OCC_SDF_RUN) --sdf-corner ss --build $(NETLIST_SIMS)/occ_pulse_sdf_ss
	$(OCC_SDF_RUN) --sdf-corner ff --build $(NETLIST_SIMS)/occ_pulse_sdf_ff

occ-pulse-sdf-bad:
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_sdf_narrow/run.log,\
	  $(OCC_SDF_RUN) --sdf-corner ss --sdf-edit $(NETLIST_CASES)/narrow_occ_pulse.py \
	  --build $(NETLIST_SIMS)/occ_pulse_sdf_narrow,^FAIL clk_core capture: pulse 0 .* is not a full PLL pulse)
	$(call expect_failure,$(NETLIST_SIMS)/occ_pulse_sdf_setup/run.log,\
	  $(OCC_SDF_RUN) --sdf-corner ss --sdf-edit $(NETLIST_CASES)/tighten_occ_gate_setup.py \
	  --build $(NETLIST_SIMS)/occ_pulse_sdf_setup,^FAIL timing SETUP in a capture window: .*u_occ_core.*u_pll_gate/u_icg pin ENA)
