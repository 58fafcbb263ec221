# Top targets

.PHONY: flow-top-synth flow-top-floorplan flow-top-place flow-top-report

flow-top-synth:
	$(call flow_orfs,ctrc_top) synth

flow-top-floorplan:
	$(call flow_orfs,ctrc_top) floorplan

flow-top-place:
	$(call flow_orfs,ctrc_top) place
	$(call flow_modes,ctrc_top,3_place)

flow-top-report:
	$(call flow_modes,ctrc_top,3_place)

