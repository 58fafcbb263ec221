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
export ADDITIONAL_GDS = $(CTRC_WORK)/ctrc_slice/results/asap7/ctrc_slice/base/6_final.gds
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

# Gate the clocks of enable registers, in groups of at least four, with the flow's own script
export SYNTH_SCRIPT = $(FLOW_DIR_BLOCK)/synth.tcl
export CTRC_GATE_MIN_FLOPS = 4

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR_BLOCK)/outline.tcl
export CTRC_STRIP_HEIGHT = 130
export CTRC_CHANNEL = 10.8
export CTRC_MARGIN = 4.32
# Input port buffers in the south and north margins' rows beside their pins (keepout.tcl,
# into_strip.tcl), 1 to use them. Off: on the top with them the setup repair on the global routes
# put 107 of its cells outside the strip, and moving them back left -336.1 ps (top-g20s), where
# the top without them ended at -7.2 ps (top-g19s) and went on to its detailed route (top-r8).
export CTRC_MARGIN_BUFFERS ?= 0
export CTRC_XBUS_STAGES = u_xbus_stage1 u_xbus_stage2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export CTRC_SCAN_EXCLUDE = u_tap.* u_core_reset_sync.* u_ahb_reset_sync.* port_reset_q*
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
# and they are moved into the strip before each legalisation. At a target density of 0.50 the
# placer packed the strip's logic into the middle half of its width, where the detailed router
# left 8,161 violations after two iterations (run top-r2) and long nets around the crowd set the
# worst paths; at 0.30 the logic spans the strip, and global route took 17 minutes at 8 threads
# against 27 at 14 (runs top-p7, top-g11).
export PLACE_DENSITY = 0.30
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR_BLOCK)/into_strip.tcl
export CTRC_BEFORE_LEGALISE = $(FLOW_DIR_BLOCK)/into_strip.tcl
export GPL_TIMING_DRIVEN = 1

# Judge the strip's wiring at global route. Inflating cells cannot add tracks to the strip, and
# the routability loop spent most of the placement time doing so.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair setup after detailed placement for a bounded number of passes. An unbounded repair
# of the first placement held its worst slack for 40 minutes without progress.
export TNS_END_PERCENT = 100
export CTRC_PLACE_REPAIR_PASSES = 150
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR_BLOCK)/place_repair.tcl

# Stitch 32 chains by location after global placement. Chains 0 to 7 end on slice 0 (south-west),
# 8 to 15 on slice 2 (north-west), 16 to 23 on slice 1 (south-east) and 24 to 31 on slice 3
# (north-east), each through a lockup latch, and each slice's scan outputs drive the scan output
# ports of its chains. The stitch also connects the supplies of the buffers that placement added.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR_COMMON)/scan_stitch.tcl
export CTRC_SCAN_CHAINS = 32
export CTRC_SCAN_SPLIT = x
export CTRC_SCAN_SINKS = $(foreach slice,0 2 1 3,$(foreach bit,0 1 2 3 4 5 6 7,u_slice$(slice)/scan_in[$(bit)]))
export CTRC_SCAN_FEEDS = $(foreach slice,0 2 1 3,$(foreach bit,0 1 2 3 4 5 6 7,u_slice$(slice)/scan_out[$(bit)]))
export CTRC_SCAN_NOT_LAST = *_sync.stage1*

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR_BLOCK)/clock.tcl

# Balance the core clock's leaves after the builder to within 10 ps of the latest at the slow
# corner, in up to four passes, with each lockup latch fed from three buffer levels above its leaf
export CTRC_CLOCK_TOLERANCE = 10
export CTRC_CLOCK_PASSES = 4
export CTRC_CLOCK_LATCH_LEVELS = 3
# Put the delay cells of a leaf more than 30 um from its parent driver beside that driver, behind
# a buffer there and another halfway to the leaf
export CTRC_CLOCK_WIRE = 30
# Give the registers and park queue clock pins of a leaf net that also feeds clock buffers a leaf
# of their own, and put the delay that every register below a clock gate needs in front of the
# gate, so that its enable keeps its cycle
export CTRC_CLOCK_SPLIT = 1
export CTRC_CLOCK_HOIST = 1
# Hold the four slice clock pins to within 3 ps of the middle of the registers' band, at the
# routed slice's own insertion (slice_insertion.tcl). Aimed within 10 ps at the view's insertion,
# 9 ps below the routed slice's, the slices' leaves spread over 28 ps and reached 13 to 17 ps below
# the register mean (top-r7 and own-top-r7).
export CTRC_CLOCK_SLICE_TOLERANCE = 3
export CTRC_SLICE_RESULTS = $(CTRC_WORK)/ctrc_slice/results/asap7/ctrc_slice/base
# Repair the clock nets whose clock pins see more than 65 ps at the slow corner, which keeps them
# under sign-off's 60 ps at the typical corner, in groups of loads that span at most
# CTRC_CLOCK_WIRE
export CTRC_CLOCK_SLEW = 65
# Chain each clock port through the centre channel with a repeater every 36 um
# (clock_ports.tcl)
export CTRC_CLOCK_PORT_SPACING = 36
export HOLD_SLACK_MARGIN = 5
export CTRC_HOLD_BUFFER_PERCENT = 12
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR_BLOCK)/route.tcl
export FASTROUTE_TCL = $(FLOW_DIR_BLOCK)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR_BLOCK)/route_end.tcl
# Signal routing is kept off M8 and M9 from pin access to the end of the detailed route by
# obstructions that route.tcl makes and route_done.tcl takes off (power_layers.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR_BLOCK)/route_done.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# After global routing, repair the nets with a fifth of each limit spare (flow/ctrc_top/route_end.tcl)
export CTRC_ROUTE_SLEW_MARGIN = 20
export CTRC_ROUTE_CAP_MARGIN = 20
# Then repair setup on the global routes' estimate, for a bounded number of passes
export CTRC_ROUTE_REPAIR_PASSES = 60

# M7 in the global router: doubled over the whole die, which undoes the router's halving over
# the slices, and cut to 45% outside them, so that both keep 90% of their tracks
export CTRC_M7_ADJUSTMENT = -1.0
export CTRC_M7_OUTSIDE_ADJUSTMENT = 0.55

# Route without timing-driven net ordering. With it, the router's timing update stopped on an
# input delay's reference pin (ORD-2018) thirty minutes into the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route without an iteration bound. On the 110 um strip with its buses crossing, two
# iterations took 93 minutes at 14 threads and left 5,170 violations (run top-r3), and the full
# route of an earlier tree did not end within a session, so the route was bounded then.

# final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR_BLOCK)/final.tcl
