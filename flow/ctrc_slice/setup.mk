# Slice setup

export DESIGN_NAME = ctrc_slice
export DESIGN_NICKNAME = ctrc_slice
export PLATFORM = asap7
export FLOW_DIR_BLOCK = $(CTRC_ROOT)/flow/ctrc_slice
export FLOW_DIR_COMMON = $(CTRC_ROOT)/flow/common

# sources
export VERILOG_FILES = $(CTRC_SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR_BLOCK)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
SLICE_MACROS = fakeram7_64x28 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves the slice's third timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR_BLOCK)/outline.tcl
export CTRC_UTILISATION = 0.52
export CTRC_CELL_GROWTH = 1.15

# The core side is frozen with the RTL: 538 rows, which give 52% on the areas measured on the
# routed slice
export CTRC_CORE_SIDE = 145.26
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_BLOCK)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR_BLOCK)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR_BLOCK)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 0.144

# placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR_COMMON)/place_repair.tcl

# Stitch the scan chains by location after global placement. The stitch also connects the
# supplies of the buffers that placement added. The reset register may not end a chain.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_COMMON)/scan_stitch.tcl
export CTRC_SCAN_CHAINS = 8
export CTRC_SCAN_SPLIT = x
export CTRC_SCAN_NOT_LAST = rst_q*

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
