# Slice targets

.PHONY: flow-slice-synth flow-slice-floorplan flow-slice-place flow-slice-report flow-slice-abstract

flow-slice-synth:
	$(call flow_orfs,ctrc_slice) synth

flow-slice-floorplan:
	$(call flow_orfs,ctrc_slice) floorplan

flow-slice-place:
	$(call flow_orfs,ctrc_slice) place
	$(call flow_modes,ctrc_slice,3_place)

flow-slice-report:
	$(call flow_modes,ctrc_slice,3_place)

# Write the slice's abstract, each timing view in a session of its own
flow-slice-abstract:
	for corner in slow typical fast; do \
	  CTRC_CORNER=$$corner $(call flow_script,ctrc_slice,flow/common/abstract.tcl,abstract_$$corner) || exit 1; \
	done

