# Own sign-off checks

SHELL := /bin/bash

CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_ODB ?= $(FLOW_BUILD)/final.odb
CHECK_GDS ?= $(FLOW_BUILD)/final.gds
CHECK_SPEF ?= $(FLOW_BUILD)/final.spef
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 2
PLATFORM_BUILD ?= build/platform/asap7_7m
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_OPENROAD_PYTHON = openroad -python -exit -no_splash -threads $(CHECK_THREADS)

OWN_CHECKS = check-scan-shift check-reset-x check-clock-tree check-slvt-share check-grid-share check-gds-layers

.PHONY: own-checks own-checks-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS))

own-checks: $(OWN_CHECKS)

own-checks-fails: $(addsuffix -fails,$(OWN_CHECKS))

# Run a check into its log; it passes only on status 0 with a PASS line last.
# Arguments: check name, log, command
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; $(3) 2>&1 | tee $(2); status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q "^$(1): PASS"; then exit 0; fi; \
	  tail -n 1 $(2) | grep -q "^$(1): FAIL" || echo "$(1): FAIL, the check ended without a verdict (status $$status)"; \
	  exit 1
endef

# Run a check on a bad input; this passes only if the check fails with the expected line.
# Arguments: target, check name, log, command, expected line (extended regular
# expression, with no comma since make splits the arguments there)
define expect_failure
	@set -o pipefail; $(4) 2>&1 | tee $(3); status=$$?; \
	  if [ $$status -ne 0 ] && tail -n 1 $(3) | grep -q "^$(2): FAIL" && grep -Eq "$(strip $(5))" $(3); then \
	    echo "$(1): PASS, the bad input failed for the expected reason"; \
	  else echo "$(1): FAIL, the bad input was not caught as expected (status $$status)"; exit 1; fi
endef

# Stop a failing case whose good input is missing
# Arguments: target, file
define require_input
	@mkdir -p $(CHECKS_BUILD)
	@test -f $(2) || { echo "$(1): FAIL, no $(2) to build the bad input from"; exit 1; }
endef

# Scan shift through every chain of the final netlist
check-scan-shift:
	$(call run_check,scan-shift,$(CHECKS_BUILD)/scan_shift.log,\
	  $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --platform $(PLATFORM_BUILD) --out $(CHECKS_BUILD)/scan_shift)

# Swap the scan inputs of chains 3 and 4
check-scan-shift-fails:
	$(call require_input,check-scan-shift-fails,$(CHECK_NETLIST))
	sed -e 's/(scan_in\[3\])/(scan_swap_mark)/' -e 's/(scan_in\[4\])/(scan_in[3])/' -e 's/(scan_swap_mark)/(scan_in[4])/' \
	  $(CHECK_NETLIST) > $(CHECKS_BUILD)/scan_swapped.v
	@changed=$$(diff $(CHECK_NETLIST) $(CHECKS_BUILD)/scan_swapped.v | grep -c '^>'); \
	  if [ "$$changed" -ne 2 ]; then echo "check-scan-shift-fails: FAIL, the swap changed $$changed lines, 2 wanted"; exit 1; fi
	$(call expect_failure,check-scan-shift-fails,scan-shift,$(CHECKS_BUILD)/scan_swapped.log,\
	  $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_BUILD)/scan_swapped.v --platform $(PLATFORM_BUILD) \
	    --out $(CHECKS_BUILD)/scan_swapped,\
	  error: chain 3: failed)

# Control outputs after both resets, in the RTL
check-reset-x:
	$(call run_check,reset-x,$(CHECKS_BUILD)/reset_x.log,\
	  $(PYTHON) scripts/check_reset_x.py --out $(CHECKS_BUILD)/reset_x)

# Remove the reset of the command credit counter
check-reset-x-fails:
	$(call require_input,check-reset-x-fails,rtl/rxq_ingress.sv)
	rm -rf $(CHECKS_BUILD)/reset_removed_rtl && cp -r rtl $(CHECKS_BUILD)/reset_removed_rtl
	sed -i "/command_credits <= '0;/d" $(CHECKS_BUILD)/reset_removed_rtl/rxq_ingress.sv
	@if cmp -s rtl/rxq_ingress.sv $(CHECKS_BUILD)/reset_removed_rtl/rxq_ingress.sv; then \
	  echo "check-reset-x-fails: FAIL, no reset of command_credits found to remove"; exit 1; fi
	$(call expect_failure,check-reset-x-fails,reset-x,$(CHECKS_BUILD)/reset_removed.log,\
	  $(PYTHON) scripts/check_reset_x.py --rtl $(CHECKS_BUILD)/reset_removed_rtl --out $(CHECKS_BUILD)/reset_removed,\
	  error: meta_ready: unknown)

# Skew and insertion delay of both clocks on the routed database
check-clock-tree:
	$(call run_check,clock-tree,$(CHECKS_BUILD)/clock_tree.log,\
	  CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECKS_BUILD)/clock_tree.txt \
	  PLATFORM_DIR=$(abspath $(PLATFORM_BUILD)) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

# Cut the pcie_clk net off its port. Parasitics are estimated, since the SPEF
# belongs to the uncut database.
check-clock-tree-fails:
	$(call require_input,check-clock-tree-fails,$(CHECK_ODB))
	CHECK_ODB=$(CHECK_ODB) CHECK_CUT_ODB=$(CHECKS_BUILD)/clock_cut.odb $(CHECK_OPENROAD) tests/cases/clock_net_cut.tcl
	$(call expect_failure,check-clock-tree-fails,clock-tree,$(CHECKS_BUILD)/clock_cut.log,\
	  CHECK_ODB=$(CHECKS_BUILD)/clock_cut.odb CHECK_SPEF= CHECK_REPORT=$(CHECKS_BUILD)/clock_cut.txt \
	  PLATFORM_DIR=$(abspath $(PLATFORM_BUILD)) $(CHECK_OPENROAD) scripts/check_clock_tree.tcl,\
	  error: pcie_clk reaches no register or macro clock pin)

# SLVT share of the logic cells
check-slvt-share:
	$(call run_check,slvt-share,$(CHECKS_BUILD)/slvt_share.log,\
	  $(CHECK_OPENROAD_PYTHON) scripts/check_slvt_share.py --odb $(CHECK_ODB))

# Swap LVT cells to SLVT up to 40%
check-slvt-share-fails:
	$(call require_input,check-slvt-share-fails,$(CHECK_ODB))
	$(CHECK_OPENROAD_PYTHON) tests/cases/slvt_swapped.py --odb $(CHECK_ODB) --out $(CHECKS_BUILD)/slvt_swapped.odb
	$(call expect_failure,check-slvt-share-fails,slvt-share,$(CHECKS_BUILD)/slvt_swapped.log,\
	  $(CHECK_OPENROAD_PYTHON) scripts/check_slvt_share.py --odb $(CHECKS_BUILD)/slvt_swapped.odb,\
	  SLVT is .* over the specification)

# Grid share of the M6 and M7 tracks
check-grid-share:
	$(call run_check,grid-share,$(CHECKS_BUILD)/grid_share.log,\
	  $(CHECK_OPENROAD_PYTHON) scripts/check_grid_share.py --odb $(CHECK_ODB) --report $(CHECKS_BUILD)/grid_share.txt)

# Remove the M7 straps
check-grid-share-fails:
	$(call require_input,check-grid-share-fails,$(CHECK_ODB))
	$(CHECK_OPENROAD_PYTHON) tests/cases/grid_without_m7.py --odb $(CHECK_ODB) --out $(CHECKS_BUILD)/grid_without_m7.odb
	$(call expect_failure,check-grid-share-fails,grid-share,$(CHECKS_BUILD)/grid_without_m7.log,\
	  $(CHECK_OPENROAD_PYTHON) scripts/check_grid_share.py --odb $(CHECKS_BUILD)/grid_without_m7.odb \
	    --report $(CHECKS_BUILD)/grid_without_m7.txt,\
	  error: M7 has no straps)

# Layers of the final GDS
check-gds-layers:
	$(call run_check,gds-layers,$(CHECKS_BUILD)/gds_layers.log,\
	  $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECK_GDS))

# Add one shape on M8
check-gds-layers-fails:
	$(call require_input,check-gds-layers-fails,$(CHECK_GDS))
	$(PYTHON_EXE) tests/cases/gds_shape_on_m8.py --gds $(CHECK_GDS) --out $(CHECKS_BUILD)/gds_shape_on_m8.gds
	$(call expect_failure,check-gds-layers-fails,gds-layers,$(CHECKS_BUILD)/gds_shape_on_m8.log,\
	  $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECKS_BUILD)/gds_shape_on_m8.gds,\
	  error: 1 shapes on M8 \(80/0\))
