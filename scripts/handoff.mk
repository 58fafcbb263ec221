# Hand-off views of both levels

SHELL := /bin/bash
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads 1

# Final databases and chain lists of the flow, the slice's timing views, and each level's sign-off run
SLICE_RESULTS ?= $(BUILD)/flow/ctrc_slice/results/asap7/ctrc_slice/base
TOP_RESULTS ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/base
SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb
TOP_ODB ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.odb
SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
TOP_GDS ?= $(BUILD)/flow/ctrc_top/results/asap7/ctrc_top/eco/6_final.gds
SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.txt
TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
SLICE_VIEWS ?= $(BUILD)/flow/ctrc_slice/abstract
SLICE_RUN ?= $(BUILD)/signoff-runs/slice-signoff
TOP_RUN ?= $(BUILD)/signoff-runs/top-signoff

HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC = common func shift capture bist
corner_stem = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
SCAN_ORDER ?= $(HANDOFF_ROOT)/doc/scan_chains.txt
SCAN_ORDER_INPUTS = SCAN_ORDER_TOP_ODB=$(TOP_ODB) SCAN_ORDER_SLICE_ODB=$(SLICE_ODB) \
  SCAN_ORDER_TOP_CHAINS=$(TOP_CHAINS) SCAN_ORDER_SLICE_CHAINS=$(SLICE_CHAINS)

.PHONY: handoff scan-order check-scan-order
handoff:

# Copy one view, through a partial file so that an interrupted copy is never taken as built
define copy_view
HANDOFF_VIEWS += $(1)
HANDOFF_INPUTS += $(2)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef

# Copy one of the slice's abstract views, which must be written after its final database
define copy_slice_view
HANDOFF_VIEWS += $(1)
HANDOFF_INPUTS += $(2) $(SLICE_ODB)
$(1): $(2) $(SLICE_ODB)
	@test $(2) -nt $(SLICE_ODB) || { echo "handoff: $(2) is older than $(SLICE_ODB); write it again with make flow-slice-abstract"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef

# Slice views: the flow's layout and abstract, and the sign-off run's netlist and parasitics
$(eval $(call copy_view,$(HANDOFF)/ctrc_slice/ctrc_slice.gds,$(SLICE_GDS)))
$(eval $(call copy_slice_view,$(HANDOFF)/ctrc_slice/ctrc_slice.lef,$(SLICE_VIEWS)/ctrc_slice.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call copy_slice_view,$(HANDOFF)/ctrc_slice/ctrc_slice_$(corner).lib,$(SLICE_VIEWS)/ctrc_slice_$(corner).lib)))
$(eval $(call copy_view,$(HANDOFF)/ctrc_slice/ctrc_slice.v,$(SLICE_RUN)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call copy_view,$(HANDOFF)/ctrc_slice/ctrc_slice_$(corner).spef,$(SLICE_RUN)/parasitics/$(call corner_stem,$(corner)).spef)))
$(foreach file,$(HANDOFF_SDC),$(eval $(call copy_view,$(HANDOFF)/ctrc_slice/sdc/$(file).sdc,$(HANDOFF_ROOT)/constraints/ctrc_slice/$(file).sdc)))

# Top views copied from the flow and the sign-off run
$(eval $(call copy_view,$(HANDOFF)/ctrc_top/ctrc_top.gds,$(TOP_GDS)))
$(eval $(call copy_view,$(HANDOFF)/ctrc_top/ctrc_top.v,$(TOP_RUN)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call copy_view,$(HANDOFF)/ctrc_top/ctrc_top_$(corner).spef,$(TOP_RUN)/parasitics/$(call corner_stem,$(corner)).spef)))
$(foreach file,$(HANDOFF_SDC),$(eval $(call copy_view,$(HANDOFF)/ctrc_top/sdc/$(file).sdc,$(HANDOFF_ROOT)/constraints/ctrc_top/$(file).sdc)))

# Session scripts for the top's own abstract and timing views
define top_lef_tcl
read_db $(abspath $(TOP_ODB))
write_abstract_lef -bloat_occupied_layers $(abspath $(1))
puts "handoff: ctrc_top abstract written"
endef

define top_liberty_tcl
source $(HANDOFF_ROOT)/scripts/read_corner.tcl
suppress_msg 1212
read_corner_libraries $(1) {$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(abspath $(SLICE_VIEWS))/ctrc_slice_$(1).lib}
read_db $(abspath $(TOP_ODB))
read_corner_spef $(abspath $(2))

# Leave the input drivers out, as the slice's views do, because the view would count the clock
# port's driver into every arc. The model writer sets port delays, loads and derates aside itself.
proc set_driving_cell {args} {}
set clock_tree_built 1
source $(HANDOFF_ROOT)/constraints/ctrc_top/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ctrc_top_$(1) -cell_name ctrc_top $(abspath $(3))
puts "handoff: ctrc_top $(1) view written"
endef

$(HANDOFF_LOGS):
	mkdir -p $@

# Write the top's abstract from its final database
HANDOFF_VIEWS += $(HANDOFF)/ctrc_top/ctrc_top.lef
HANDOFF_INPUTS += $(TOP_ODB)
$(HANDOFF)/ctrc_top/ctrc_top.lef: $(TOP_ODB) | $(HANDOFF_LOGS)
	@echo "handoff: writing the abstract of ctrc_top"
	@mkdir -p $(@D)
	$(file >$(HANDOFF_LOGS)/ctrc_top_lef.tcl,$(call top_lef_tcl,$@.part))
	$(HANDOFF_OPENROAD) $(HANDOFF_LOGS)/ctrc_top_lef.tcl > $(HANDOFF_LOGS)/ctrc_top_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/ctrc_top_lef.log; exit 1; }
	mv $@.part $@

# Write each timing view of the top in a session with that corner alone, timed on the SPEF that
# goes with it. With several corners loaded, the fast view takes the slow clock-to-output.
HANDOFF_VIEWS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ctrc_top/ctrc_top_$(corner).lib)
HANDOFF_INPUTS += $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/ctrc_slice_$(corner).lib)
$(HANDOFF)/ctrc_top/ctrc_top_%.lib: $(HANDOFF)/ctrc_top/ctrc_top_%.spef $(SLICE_VIEWS)/ctrc_slice_%.lib $(TOP_ODB) \
  $(HANDOFF_ROOT)/constraints/ctrc_top/func.sdc $(HANDOFF_ROOT)/constraints/ctrc_top/common.sdc | $(HANDOFF_LOGS)
	@echo "handoff: writing the $* timing view of ctrc_top"
	$(file >$(HANDOFF_LOGS)/ctrc_top_$*.tcl,$(call top_liberty_tcl,$*,$<,$@.part))
	OWN_LIBRARIES=$(abspath $(HANDOFF_LOGS))/liberty $(HANDOFF_OPENROAD) $(HANDOFF_LOGS)/ctrc_top_$*.tcl \
	  > $(HANDOFF_LOGS)/ctrc_top_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/ctrc_top_$*.log; exit 1; }
	mv $@.part $@

# Write the chain order of the handed-off databases
HANDOFF_VIEWS += $(HANDOFF)/ctrc_top/scan_chains.txt
HANDOFF_INPUTS += $(TOP_ODB) $(SLICE_ODB) $(TOP_CHAINS) $(SLICE_CHAINS)
$(HANDOFF)/ctrc_top/scan_chains.txt: $(TOP_ODB) $(SLICE_ODB) $(TOP_CHAINS) $(SLICE_CHAINS) | $(HANDOFF_LOGS)
	$(SCAN_ORDER_INPUTS) SCAN_ORDER_OUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/scan_chain_order.tcl \
	  > $(HANDOFF_LOGS)/scan_chains.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/scan_chains.log; exit 1; }
	@tail -n 3 $(HANDOFF_LOGS)/scan_chains.log

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views of ctrc_slice and ctrc_top in $(HANDOFF)"
	@cd $(HANDOFF) && find ctrc_slice ctrc_top -type f -printf '%12s  %p\n' | sort -k 2

# Write the committed chain order from the final databases
scan-order:
	$(SCAN_ORDER_INPUTS) SCAN_ORDER_OUT=$(SCAN_ORDER) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/scan_chain_order.tcl

# Hold the committed chain order to the final databases
check-scan-order:
	$(SCAN_ORDER_INPUTS) SCAN_ORDER_CHECK=$(SCAN_ORDER) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/scan_chain_order.tcl

# Stop on a missing input with its name, since nothing here can build it
$(sort $(HANDOFF_INPUTS)):
	@echo "handoff: missing input $@ (see SLICE_ODB, TOP_ODB, SLICE_GDS, TOP_GDS, SLICE_VIEWS, SLICE_RUN and TOP_RUN)"
	@exit 1
