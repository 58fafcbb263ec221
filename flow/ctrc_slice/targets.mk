# Slice targets

.PHONY: flow-slice flow-slice-synth flow-slice-floorplan flow-slice-place flow-slice-report \
  flow-slice-cts flow-slice-grt flow-slice-route flow-slice-finish flow-slice-abstract flow-slice-early-abstract \
  flow-slice-eco

flow-slice-synth:
	$(call flow_stage,ctrc_slice,synth,synth)

flow-slice-floorplan:
	$(call flow_stage,ctrc_slice,floorplan,floorplan)

flow-slice-place:
	$(call flow_stage,ctrc_slice,place,place)
	$(call flow_modes,ctrc_slice,3_place)

flow-slice-report:
	$(call flow_modes,ctrc_slice,3_place)

flow-slice-cts:
	$(call flow_stage,ctrc_slice,cts,cts)

# Global route alone, to judge overflow before the detailed route
flow-slice-grt:
	$(call flow_stage,ctrc_slice,grt,grt)

flow-slice-route:
	$(call flow_stage,ctrc_slice,route,route)

# Fill, final report and GDS
flow-slice-finish:
	$(call flow_stage,ctrc_slice,finish,finish)

# Write the slice's abstract from the routed database, each timing view in a session of its own.
# CI writes early views from its globally placed slice with SLICE_VIEW_STAGE=3_3_place_gp.
SLICE_VIEW_STAGE ?= 6_final
flow-slice-abstract:
	for corner in slow typical fast; do \
	  CTRC_CORNER=$$corner CTRC_STAGE=$(SLICE_VIEW_STAGE) $(call flow_script,ctrc_slice,flow/common/abstract.tcl,abstract_$$corner) || exit 1; \
	done

# Write an early abstract once the pins are placed, so that the top can floorplan around them
flow-slice-early-abstract:
	CTRC_CORNER=slow CTRC_STAGE=3_3_place_gp CTRC_ABSTRACT_DIR=$(FLOW_WORK)/ctrc_slice/abstract-early \
	  $(call flow_script,ctrc_slice,flow/common/abstract.tcl,abstract_early)

# From RTL to GDS and the timing views
flow-slice: flow-slice-finish
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-slice-abstract

# Repair the routed slice on sign-off's parasitics as the flow variant eco, then write its final
# report, GDS and timing views
SLICE_ECO_RESULTS = $(FLOW_WORK)/ctrc_slice/results/asap7/ctrc_slice
CTRC_SPEF_DIR ?= $(FLOW_ROOT)/build/signoff-runs/slice-full/parasitics
flow-slice-eco:
	mkdir -p $(SLICE_ECO_RESULTS)/eco
	cp $(SLICE_ECO_RESULTS)/base/5_route.sdc $(SLICE_ECO_RESULTS)/eco/
	CTRC_SPEF_DIR=$(CTRC_SPEF_DIR) CTRC_ECO_START=$(SLICE_ECO_RESULTS)/base/6_final.odb CTRC_ECO_HOLD_MARGIN=6 \
	  $(call flow_orfs,ctrc_slice) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/ctrc_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call flow_orfs,ctrc_slice) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	for corner in slow typical fast; do \
	  CTRC_CORNER=$$corner CTRC_STAGE=6_final $(call flow_script,ctrc_slice,flow/common/abstract.tcl,abstract_$$corner) FLOW_VARIANT=eco || exit 1; \
	done
