# scan shift flush of each routed level: make scan-flush-crd_slice, make scan-flush-crd_top
SCAN_FLUSH_DIR ?= $(BUILD)/scan
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH_SEED ?= 1
SCAN_SLICE_NETLIST ?= $(call results,crd_slice)/6_final.v
SCAN_TOP_NETLIST ?= $(call results,crd_top)/6_final.v
SCAN_CELLS = $(SCAN_FLUSH_DIR)/cells/asap7_cells.v
SCAN_STITCH_LOG = $(call logs,$(1))/3_1_place_gp_skip_io.log

SCAN_SOURCES_crd_slice = rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv $(2)
SCAN_SOURCES_crd_top = rtl/macros/fakeram7_256x256.sv rtl/macros/fakeram7_64x256.sv \
	rtl/macros/fakeregfile_128x64.sv $(2) $(3)
SCAN_LENGTHS_crd_slice = --netlist $(2) --log $(call SCAN_STITCH_LOG,crd_slice)
SCAN_LENGTHS_crd_top = --netlist $(3) --log $(call SCAN_STITCH_LOG,crd_top) \
	--block-netlist $(2) --block-log $(call SCAN_STITCH_LOG,crd_slice)

# the kit's models run without specify blocks, so every register starts at X; only exit 0 with the
# bench's PASS line passes (arguments: level, folder, slice netlist, top netlist)
scan_flush_run = mkdir -p $(2) && \
	{ python3 scripts/scan_flush.py models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_CELLS) && \
	  python3 scripts/scan_flush.py lengths $(call SCAN_LENGTHS_$(1),$(1),$(3),$(4)) $(2)/lengths.txt && \
	  printf '%s\n' $(SCAN_CELLS) $(call SCAN_SOURCES_$(1),$(1),$(3),$(4)) tb/crd_scan_flush.sv \
	    tb/$(1)_scan_flush.sv > $(2)/files.f && \
	  /usr/bin/time -f 'time %e s, peak memory %M kB' \
	  poppy sim -f $(2)/files.f --top $(1)_scan_flush --seed $(SCAN_FLUSH_SEED) --timescale 1ns/1ps -nospecify \
	    --threads $(SCAN_FLUSH_THREADS) --build-threads $(SCAN_FLUSH_THREADS) --cache $(SCAN_FLUSH_DIR)/cache \
	    +lengths=$(2)/lengths.txt 2>&1; \
	  code=$$?; echo; echo "exit $$code"; } > $(2)/run.log 2>&1

scan-flush-%: FORCE
	@$(call scan_flush_run,$*,$(SCAN_FLUSH_DIR)/$*,$(SCAN_SLICE_NETLIST),$(SCAN_TOP_NETLIST)); \
	grep "^scan flush\|^time" $(SCAN_FLUSH_DIR)/$*/run.log; \
	grep -qx "exit 0" $(SCAN_FLUSH_DIR)/$*/run.log && grep -q "^scan flush $*: PASS" $(SCAN_FLUSH_DIR)/$*/run.log

# the flush must fail on each bad input: a slice copy whose chain skips one flip-flop, a top copy with
# the hops of chains 0 and 1 into u_slice0 swapped, and a netlist that is not there; only a
# non-zero exit with a FAIL line passes here
SCAN_BAD_crd_slice := skip missing
SCAN_BAD_crd_top := swap missing

scan_bad_netlist = $(SCAN_FLUSH_DIR)/bad/$(1)_$(2)/6_final.v
scan_bad_slice = $(if $(filter crd_slice,$(1)),$(call scan_bad_netlist,$(1),$(2)),$(SCAN_SLICE_NETLIST))
scan_bad_top = $(if $(filter crd_top,$(1)),$(call scan_bad_netlist,$(1),$(2)),$(SCAN_TOP_NETLIST))
scan_bad_source = $(if $(filter crd_slice,$(1)),$(SCAN_SLICE_NETLIST),$(SCAN_TOP_NETLIST))

scan-flush-bad-%: FORCE
	@for bad in $(SCAN_BAD_$*); do \
	  folder=$(SCAN_FLUSH_DIR)/bad/$*_$$bad; rm -rf $$folder; mkdir -p $$folder; \
	  if [ $$bad != missing ]; then \
	    python3 scripts/scan_flush.py break $$bad $(call scan_bad_source,$*) $$folder/6_final.v || exit 1; \
	  fi; \
	  $(call scan_flush_run,$*,$$folder,$(call scan_bad_slice,$*,$$bad),$(call scan_bad_top,$*,$$bad)); \
	  grep "FAIL\|missing" $$folder/run.log | head -4; \
	  ! grep -qx "exit 0" $$folder/run.log && grep -q "FAIL\|missing" $$folder/run.log || \
	    { echo "scan-flush-bad $*: $$bad was not caught"; exit 1; }; \
	  echo "scan-flush-bad $*: $$bad caught"; \
	done
