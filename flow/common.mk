FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# timing at the slow and the fast corner, macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# constraints: the functional mode with the scan controls left free
export FLOW_SCAN_FREE = 1
export FLOW_SDC = $(SDC_FILE)

# floorplan: the slice's die side, derived from the synthesized netlist at 63% utilization by
# scripts/slice_outline.py (make slice-outline compares the two), a whole number of M4 pitches
SLICE_SIZE = 225.216
SLICE_MARGIN = 2.16
TOP_MARGIN = 4.5
TOP_CHANNEL = 12
TOP_COLUMN = 160
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FLOW_PIN_EDGE_KEEPOUT = 3
export MACRO_PLACE_HALO = 2 2

# scan
export SCAN_CHAINS = 16
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.68
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree: LVT buffers, and the timing repair after the port budgets have followed the tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_ROOT)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
# hold margin for detailed routing after the last repair and for the slice's hold paths, which read
# 4 to 6 ps worse in flat timing at the top; 25 ps put a hold cell on nearly every scan hop
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing and finishing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# the platform sets this list after the design's, so it is held here with override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# the typical view, for the block's abstract
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYP_MACRO_LIBS)
