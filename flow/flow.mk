# Physical design flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
# The top's detailed route, its fill and final report, and its ECO round run at a thread count of
# their own, pinned since the detailed router's result depends on it
FLOW_ROUTE_CORES ?= 14
FLOW_STUB ?= 0
FLOW_MODES = func shift capture bist
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Sources. The top reads the slice as a black box, through its timing view.
FLOW_RTL_COMMON = $(FLOW_ROOT)/rtl/ctrc_pkg.sv $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv $(FLOW_ROOT)/rtl/sram/*.sv))
ifeq ($(FLOW_STUB),1)
FLOW_WORK = $(FLOW_BUILD)/stub
FLOW_SLICE_RTL = $(FLOW_ROOT)/rtl/ctrc_pkg.sv $(FLOW_BUILD)/stub/ctrc_slice.sv
FLOW_TOP_RTL = $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
else
FLOW_WORK = $(FLOW_BUILD)
FLOW_SLICE_RTL = $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv))
FLOW_TOP_RTL = $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
endif

# Run the flow scripts on one level. The platform's dont-use list is repeated on the command
# line, the only place where an addition to it holds.
FLOW_ENV = CTRC_ROOT=$(FLOW_ROOT) CTRC_WORK=$(FLOW_WORK) CTRC_SLICE_RTL="$(FLOW_SLICE_RTL)" CTRC_TOP_RTL="$(FLOW_TOP_RTL)"
flow_orfs = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/setup.mk WORK_HOME=$(or $(2),$(FLOW_WORK))/$(1) \
  NUM_CORES=$(or $(3),$(FLOW_CORES)) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
flow_script = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3)
flow_modes = for mode in $(FLOW_MODES); do \
  CTRC_MODE=$$mode CTRC_STAGE=$(2) $(call flow_script,$(1),flow/common/report_mode.tcl,report_$(2)_$$mode) || exit 1; done

# Content stamps of the stages (scripts/flow_stamp.py): before a stage, the stages whose inputs
# are unchanged are dated so that the flow skips them, whatever the checkout's dates; after it,
# the stages that ran are stamped. $(call flow_stamp,ACTION,LEVEL,STAGE[,CORES])
FLOW_STAMP = python3 $(FLOW_ROOT)/scripts/flow_stamp.py
flow_stamp = $(FLOW_STAMP) $(1) $(2) $(3) --root $(FLOW_ROOT) --work $(FLOW_WORK)/$(2) --cores $(or $(4),$(FLOW_CORES))
# $(call flow_stage,LEVEL,STAGE,ORFS TARGET[,CORES]): one stage of the flow between its stamps,
# each on a recipe line of its own, so that make -n runs neither stamp step
define flow_stage
$(call flow_stamp,restore,$(1),$(2),$(4))
$(call flow_orfs,$(1),,$(4)) $(3)
$(call flow_stamp,record,$(1),$(2),$(4))
endef

.PHONY: flow-place flow-check flow-ci

# Targets of each level
include $(FLOW_ROOT)/flow/ctrc_slice/targets.mk
include $(FLOW_ROOT)/flow/ctrc_top/targets.mk

# Place both levels, the slice first
flow-place: flow-slice-place flow-slice-abstract
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-top-place

# Hold both placed levels to the floorplan and scan targets
flow-check:
	CTRC_STAGE=3_place $(call flow_script,ctrc_slice,scripts/check_floorplan.tcl,check_floorplan)
	CTRC_STAGE=3_place $(call flow_script,ctrc_top,scripts/check_floorplan.tcl,check_floorplan)

# Take the slice through global placement and hold it to its constraints in every mode, its
# grid, its macros and the floorplan. Placement here is neither timing- nor routability-driven,
# which keeps the run short, and it has a folder of its own.
FLOW_CI = $(call flow_orfs,ctrc_slice,$(FLOW_WORK)/ci) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
flow-ci:
	$(FLOW_CI) 3_3_place_gp
	for mode in $(FLOW_MODES); do \
	  CTRC_MODE=$$mode CTRC_STAGE=3_3_place_gp $(FLOW_CI) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode || exit 1; \
	done
	CTRC_STAGE=3_3_place_gp $(FLOW_CI) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
