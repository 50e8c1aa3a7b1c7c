export DESIGN_NAME = crd_slice
export DESIGN_NICKNAME = crd_slice
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/crd_slice_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth.v

KIT_DIR = $(PLATFORM_HOME)/asap7
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib

# a square die, the core eight rows inside it
export DIE_AREA = 0 0 $(SLICE_SIZE) $(SLICE_SIZE)
CORE_END := $(shell python3 -c 'print(round($(SLICE_SIZE) - $(SLICE_MARGIN), 3))')
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(CORE_END) $(CORE_END)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/grid.tcl

# pins on M4 alone, so that mirrored copies keep them on the top's tracks
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# signals up to M6; the supply pins are the M6 straps
export MAX_ROUTING_LAYER = M6

# setup repair at placement: the slice's weak drivers on long nets otherwise stand until the repair
# after the tree (placed -67.1 ps without it, +17.7 ps with it, for 0.1% less cell area)
export POST_RESIZE_TCL = $(FLOW_ROOT)/place_repair.tcl
