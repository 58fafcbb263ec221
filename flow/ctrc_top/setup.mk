# Top setup

export DESIGN_NAME = ctrc_top
export DESIGN_NICKNAME = ctrc_top
export PLATFORM = asap7
export FLOW_DIR_BLOCK = $(CTRC_ROOT)/flow/ctrc_top
export FLOW_DIR_COMMON = $(CTRC_ROOT)/flow/common

# sources, with the slice as a black box from its timing view
export VERILOG_FILES = $(CTRC_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR_BLOCK)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros: the park queues and the slice's abstract
SLICE_ABSTRACT = $(CTRC_WORK)/ctrc_slice/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_ABSTRACT)/ctrc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_ABSTRACT)/ctrc_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_ABSTRACT)/ctrc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_ABSTRACT)/ctrc_slice_fast.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR_BLOCK)/outline.tcl
export CTRC_STRIP_HEIGHT = 110
export CTRC_CHANNEL = 10.8
export CTRC_MARGIN = 4.32
export CTRC_XBUS_STAGES = u_xbus_stage1 u_xbus_stage2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export CTRC_SCAN_EXCLUDE = u_tap.*
export POST_FLOORPLAN_TCL = $(FLOW_DIR_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR_BLOCK)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR_BLOCK)/keepout.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR_BLOCK)/stages.tcl
export PDN_TCL = $(FLOW_DIR_BLOCK)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR_BLOCK)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 0.128

# Placement. Global placement leaves some cells near the south pins, over the blocked slice rows,
# and they are moved into the strip before each legalisation.
export PLACE_DENSITY = 0.50
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR_BLOCK)/into_strip.tcl
export CTRC_BEFORE_LEGALISE = $(FLOW_DIR_BLOCK)/into_strip.tcl
export GPL_TIMING_DRIVEN = 1

# Judge the strip's wiring at global route. Inflating cells cannot add tracks to the strip, and
# the routability loop spent most of the placement time doing so.
export GPL_ROUTABILITY_DRIVEN = 0

# Leave out the setup repair after detailed placement. The south request paths leave about ten
# thousand violating endpoints. Repair brought the worst slack from -343 ps to -215 ps and held
# it there through 1,340 passes and 40 minutes, with every endpoint or with the worst alone; the
# paths need a change of RTL or pins first.
export TNS_END_PERCENT = 100
export CTRC_PLACE_REPAIR = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_COMMON)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR_COMMON)/place_repair.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
