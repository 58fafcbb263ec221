# Sign-off of both levels and the project's own checks

SIGNOFF ?= signoff
BUILD ?= build
OWN_BUILD = $(BUILD)/own-scripts

# Each level's sign-off run, whose exported layout, netlist and parasitics the checks read
SLICE_RUN ?= $(BUILD)/signoff-runs/slice-signoff
TOP_RUN ?= $(BUILD)/signoff-runs/top-signoff
SLICE_VIEWS ?= $(BUILD)/flow/ctrc_slice/abstract
TOP_GDS ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.gds
SLICE_CHAINS ?= $(BUILD)/flow/ctrc_slice/results/asap7/ctrc_slice/base/scan_chains.txt
TOP_CHAINS ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/base/scan_chains.txt

OWN_CHECKS = check-skew check-slvt check-hold-buffers check-channels check-utilisation \
  check-clock-slew check-flat-timing check-scan-shift check-scan-order check-short-edge-gaps

# The gate-level simulations of the final netlists run with them
SIGNOFF_CHECKS = $(OWN_CHECKS) check-x-reset check-march

CLOCK_ARGUMENTS = slice_odb $(SLICE_RUN)/layout/final.odb slice_parasitics $(SLICE_RUN) \
  top_odb $(TOP_RUN)/layout/final.odb top_parasitics $(TOP_RUN) slice_views $(SLICE_VIEWS)
LAYOUTS = CHECK_SLICE_ODB=$(SLICE_RUN)/layout/final.odb CHECK_TOP_ODB=$(TOP_RUN)/layout/final.odb
OPENROAD_CHECK = openroad -exit -no_splash -threads 2

.PHONY: signoff $(OWN_CHECKS)

# Thread counts of the recorded runs: the detailed router's result depends on its thread count
SIGNOFF_FLOW_CORES ?= 8
SIGNOFF_ROUTE_CORES ?= 14

# Build both levels to GDS, the top through its ECO round (whose final database and GDS the top's
# sign-off configuration reads), run sign-off on each, the slice first, and then every own check.
# A failing run or check does not stop the others, and the summary at the end decides.
signoff:
	mkdir -p $(OWN_BUILD)
	rm -f $(OWN_BUILD)/signoff.status
	for target in flow-slice $(addprefix flow-top-,synth floorplan place cts grt grt-repair route finish eco); do \
	  $(MAKE) --no-print-directory FLOW_CORES=$(SIGNOFF_FLOW_CORES) FLOW_ROUTE_CORES=$(SIGNOFF_ROUTE_CORES) $$target || exit 1; \
	done
	$(SIGNOFF) run signoff/ctrc_slice.toml --out $(SLICE_RUN) 2>&1 | tee $(OWN_BUILD)/signoff-slice.log; \
	  echo "ctrc_slice $$(tail -n 1 $(OWN_BUILD)/signoff-slice.log)" >> $(OWN_BUILD)/signoff.status
	$(SIGNOFF) run signoff/ctrc_top.toml -D slice_run=$(SLICE_RUN) --out $(TOP_RUN) 2>&1 | tee $(OWN_BUILD)/signoff-top.log; \
	  echo "ctrc_top $$(tail -n 1 $(OWN_BUILD)/signoff-top.log)" >> $(OWN_BUILD)/signoff.status
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(OWN_BUILD)/$$check.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$check $$verdict" >> $(OWN_BUILD)/signoff.status; \
	done
	@echo "signoff: summary"
	@cat $(OWN_BUILD)/signoff.status
	@awk '!($$2 == "PASS" || $$3 == "PASS") { missed = 1 } END { exit missed }' $(OWN_BUILD)/signoff.status

# Clock skew in the slice (80 ps) and through the hierarchy (100 ps), every mode
check-skew:
	tclsh scripts/check_skew.tcl $(CLOCK_ARGUMENTS) out $(OWN_BUILD)/skew

# Clock-pin slew against the constraints' clock-path limit, every mode and corner
check-clock-slew:
	tclsh scripts/check_clock_slew.tcl $(CLOCK_ARGUMENTS) out $(OWN_BUILD)/clock-slew

# SLVT share of the logic cells (at most 28%)
check-slvt:
	$(LAYOUTS) $(OPENROAD_CHECK) scripts/check_slvt.tcl

# Hold-repair cell area against the logic cell area (under 10%)
check-hold-buffers:
	$(LAYOUTS) $(OPENROAD_CHECK) scripts/check_hold_buffers.tcl

# Channels between the slices and to the die edge, outside the strip (at most 12 um)
check-channels:
	$(LAYOUTS) $(OPENROAD_CHECK) scripts/check_channels.tcl

# Gaps at short M8 and M9 edges (rules S.1 to S.8 of each layer) over the whole top GDS that
# sign-off reads, with the Euclidean metric
check-short-edge-gaps:
	mkdir -p $(OWN_BUILD)
	$${PYTHON_EXE:-python3} scripts/check_short_edge_gaps.py $(TOP_GDS) $(OWN_BUILD)/short-edge-gaps.txt

# Slice utilisation (52%)
check-utilisation:
	$(LAYOUTS) $(OPENROAD_CHECK) scripts/check_utilisation.tcl

# Flat setup and hold of the top with four slices, every mode at slow and fast
check-flat-timing:
	tclsh scripts/check_flat_timing.tcl slice_netlist $(SLICE_RUN)/layout/final.v top_netlist $(TOP_RUN)/layout/final.v \
	  slice_parasitics $(SLICE_RUN) top_parasitics $(TOP_RUN) out $(OWN_BUILD)/flat-timing

# Shift through every chain of the slice alone and of the top with its slices
check-scan-shift:
	tclsh scripts/check_scan_shift.tcl level ctrc_slice slice_netlist $(SLICE_RUN)/layout/final.v \
	  slice_chains $(SLICE_CHAINS) out $(OWN_BUILD)/scan-slice; slice=$$?; \
	tclsh scripts/check_scan_shift.tcl level ctrc_top slice_netlist $(SLICE_RUN)/layout/final.v \
	  top_netlist $(TOP_RUN)/layout/final.v slice_chains $(SLICE_CHAINS) top_chains $(TOP_CHAINS) \
	  out $(OWN_BUILD)/scan-top; top=$$?; \
	test $$slice -eq 0 -a $$top -eq 0
