# synthesis: gatesyn, by the script beside this file
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route: the stock flow on laypnr, which takes OpenROAD's commands and variables
LAYOUT_EXE := $(shell command -v laypnr)
ORFS_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) PNR_TOOL=laypnr

# a batch session of the router, for reports on its databases
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -threads 4 -exit

# simulation and equivalence
SIMULATE = poppy sim
PROVE = eqcheck --config

# the design tools must be on the path
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# equivalence step
include tools/equiv.mk

# scan shift flush of the routed netlists
include tools/scanflush.mk
