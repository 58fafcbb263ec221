# Top targets

.PHONY: flow-top flow-top-synth flow-top-floorplan flow-top-place flow-top-cts flow-top-grt flow-top-grt-repair \
  flow-top-eco flow-top-eco-edit flow-top-route flow-top-finish flow-top-report

flow-top-synth:
	$(call flow_stage,ctrc_top,synth,synth)

flow-top-floorplan:
	$(call flow_stage,ctrc_top,floorplan,floorplan)

flow-top-place:
	$(call flow_stage,ctrc_top,place,place)
	$(call flow_modes,ctrc_top,3_place)

flow-top-cts:
	$(call flow_stage,ctrc_top,cts,cts)

# Global route alone, to judge overflow before the detailed route
flow-top-grt:
	$(call flow_stage,ctrc_top,grt,grt)

# Setup repair on the global routes' estimate, in a session of its own (flow/ctrc_top/grt_repair.tcl).
# It writes the global route's database again and a mark beside it, and runs once on each global
# route.
TOP_BASE_RESULTS = $(FLOW_WORK)/ctrc_top/results/asap7/ctrc_top/base
TOP_BASE_LOGS = $(FLOW_WORK)/ctrc_top/logs/asap7/ctrc_top/base
flow-top-grt-repair: flow-top-grt
	$(call flow_stamp,restore,ctrc_top,grt_repair)
	@if [ -f $(TOP_BASE_RESULTS)/5_1_grt.repaired ] && [ $(TOP_BASE_RESULTS)/5_1_grt.repaired -nt $(TOP_BASE_LOGS)/5_1_grt.log ]; then \
	  echo "flow-top-grt-repair: already run on this global route"; \
	else \
	  rm -f $(TOP_BASE_RESULTS)/5_1_grt.repaired; \
	  $(call flow_orfs,ctrc_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ctrc_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair || exit 1; \
	  test -f $(TOP_BASE_RESULTS)/5_1_grt.repaired; \
	fi
	$(call flow_stamp,record,ctrc_top,grt_repair)

flow-top-route: flow-top-grt-repair
	$(call flow_stage,ctrc_top,route,route,$(FLOW_ROUTE_CORES))

# Fill, final report and GDS with the slices' GDS merged
flow-top-finish: flow-top-route
	$(call flow_stage,ctrc_top,finish,finish,$(FLOW_ROUTE_CORES))

flow-top-report:
	$(call flow_modes,ctrc_top,3_place)

# From RTL to GDS, after the slice and its views
flow-top: flow-slice flow-slice-abstract
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk flow-top-finish

# The ECO round on the routed top, as the flow variant eco: the edit step on the top's own
# extraction (flow/ctrc_top/eco.tcl) saves the edited database, and the route step
# (flow/ctrc_top/eco_route.tcl) routes it in full at the route stage's thread count and fills it;
# then the final report and GDS. Each step runs again only when its stamp no longer holds
# (scripts/flow_stamp.py), and then its input database is newer than its output.
TOP_ECO_RESULTS = $(FLOW_WORK)/ctrc_top/results/asap7/ctrc_top
TOP_ECO_ENV = CTRC_ECO_START=$(TOP_ECO_RESULTS)/base/5_2_route.odb CTRC_ECO_SDC=$(TOP_ECO_RESULTS)/base/5_route.sdc \
  CTRC_ECO_DRC_REPORT=$(FLOW_WORK)/ctrc_top/reports/asap7/ctrc_top/base/5_route_drc.rpt
$(TOP_ECO_RESULTS)/eco/6_0_eco_edit.odb: $(TOP_ECO_RESULTS)/base/5_2_route.odb
	mkdir -p $(TOP_ECO_RESULTS)/eco
	cp $(TOP_ECO_RESULTS)/base/5_route.sdc $(TOP_ECO_RESULTS)/eco/
	$(TOP_ECO_ENV) $(call flow_orfs,ctrc_top,,$(FLOW_ROUTE_CORES)) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/ctrc_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	test -f $@
$(TOP_ECO_RESULTS)/eco/6_1_fill.odb: $(TOP_ECO_RESULTS)/eco/6_0_eco_edit.odb
	$(TOP_ECO_ENV) $(call flow_orfs,ctrc_top,,$(FLOW_ROUTE_CORES)) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/ctrc_top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	test -f $@
flow-top-eco-edit:
	$(call flow_stamp,restore,ctrc_top,eco_edit,$(FLOW_ROUTE_CORES))
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(TOP_ECO_RESULTS)/eco/6_0_eco_edit.odb
	$(call flow_stamp,record,ctrc_top,eco_edit,$(FLOW_ROUTE_CORES))
flow-top-eco:
	$(call flow_stamp,restore,ctrc_top,eco_final,$(FLOW_ROUTE_CORES))
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(TOP_ECO_RESULTS)/eco/6_1_fill.odb
	$(call flow_stamp,record,ctrc_top,eco_route,$(FLOW_ROUTE_CORES))
	$(call flow_stamp,holds,ctrc_top,eco_final,$(FLOW_ROUTE_CORES)) || \
	  $(call flow_orfs,ctrc_top,,$(FLOW_ROUTE_CORES)) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$(call flow_stamp,record,ctrc_top,eco_final,$(FLOW_ROUTE_CORES))
