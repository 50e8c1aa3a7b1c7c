export DESIGN_NAME = crd_top
export DESIGN_NICKNAME = crd_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/crd_top_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v

# the hardened slice: its abstract, one timing view a corner, and its GDS
SLICE_BUILD = $(WORK_HOME)/../crd_slice
SLICE_VIEWS = $(SLICE_BUILD)/abstract
KIT_DIR = $(PLATFORM_HOME)/asap7
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef $(SLICE_VIEWS)/crd_slice.lef
MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib
SLOW_MACRO_LIBS = $(SLICE_VIEWS)/crd_slice_slow.lib
FAST_MACRO_LIBS = $(SLICE_VIEWS)/crd_slice_fast.lib
TYP_MACRO_LIBS = $(SLICE_VIEWS)/crd_slice_typ.lib
export ADDITIONAL_GDS = $(SLICE_BUILD)/results/asap7/crd_slice/base/6_final.gds
export FLOW_SLICE_VIEWS = $(SLICE_VIEWS)

# input ports that buffer_ports leaves unbuffered get a buffer after the tree, and port buffers stay
export FLOW_PORT_BUFFERS = 1

# slices in the corners, a channel between north and south and a centre column between west and east
TOP_WIDTH := $(shell python3 -c 'print(round(2 * $(SLICE_SIZE) + $(TOP_COLUMN) + 2 * $(TOP_MARGIN), 3))')
TOP_HEIGHT := $(shell python3 -c 'print(round(2 * $(SLICE_SIZE) + $(TOP_CHANNEL) + 2 * $(TOP_MARGIN), 3))')
CORE_RIGHT := $(shell python3 -c 'print(round($(TOP_WIDTH) - $(TOP_MARGIN), 3))')
CORE_TOP := $(shell python3 -c 'print(round($(TOP_HEIGHT) - $(TOP_MARGIN), 3))')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(CORE_RIGHT) $(CORE_TOP)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/grid.tcl
export FLOW_BANK_GAP = 10

# ingress and egress pins share the 12 um channels on two horizontal layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# signals up to M7 (over the slices M7 alone), supply on M8 and M9
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# clock tree: the stock arguments with a skew limit, so that the tree spends no skew on its own
# choice, and the input registers' own latency built as skew
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 15 -latency_as_skew
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_input_registers.tcl
