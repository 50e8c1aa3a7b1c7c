# four-state reset check of each level: make xcheck-crd_slice, make xcheck-crd_top
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_THREADS ?= 2
XCHECK_SEED ?= 1
XCHECK_ARGS ?=
XCHECK_MODELS := rtl/macros/fakeram7_256x256.sv rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv \
	tb/icg_model.sv tb/ao22_model.sv

# registers and memories start at X, which is the simulator's default; only its exit 0 with the
# bench's PASS line passes
xcheck_run = mkdir -p $(2) && \
	printf '%s\n' $(RTL_$(1)) $(XCHECK_MODELS) tb/$(1)_xcheck.sv > $(2)/files.f && \
	{ poppy sim -f $(2)/files.f --top $(1)_xcheck --seed $(XCHECK_SEED) --timescale 1ns/1ps \
	  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) --cache $(XCHECK_DIR)/cache $(3) 2>&1; \
	  code=$$?; echo; echo "exit $$code"; } > $(2)/run.log

xcheck-%: FORCE
	@$(call xcheck_run,$*,$(XCHECK_DIR)/$*,$(XCHECK_ARGS)); \
	grep -m 5 "xcheck $*:" $(XCHECK_DIR)/$*/run.log; \
	grep -qx "exit 0" $(XCHECK_DIR)/$*/run.log && grep -q "^xcheck $*: PASS" $(XCHECK_DIR)/$*/run.log

# the check must fail on each bad input: a reset shorter than the synchronizers need, and one
# register forced to X after reset; only the bench's own FAIL line with exit 1 passes here
XCHECK_BAD_crd_slice := short_reset:+core_reset_cycles=1 forced_x:+force_x_cycle=20
XCHECK_BAD_crd_top := short_reset:+core_reset_cycles=2 short_ring_reset:+ring_reset_cycles=0 \
	forced_x:+force_x_cycle=20

xcheck-bad-%: FORCE
	@for bad in $(XCHECK_BAD_$*); do \
	  name=$${bad%%:*}; plusargs=$$(echo $${bad#*:} | tr , ' '); \
	  $(call xcheck_run,$*,$(XCHECK_DIR)/bad/$*_$$name,$$plusargs); \
	  grep -m 2 "xcheck $*:" $(XCHECK_DIR)/bad/$*_$$name/run.log; grep "^xcheck $*:" $(XCHECK_DIR)/bad/$*_$$name/run.log; \
	  grep -qx "exit 1" $(XCHECK_DIR)/bad/$*_$$name/run.log && \
	    grep -q "^xcheck $*: FAIL" $(XCHECK_DIR)/bad/$*_$$name/run.log || \
	    { echo "xcheck-bad $*: $$name was not caught"; exit 1; }; \
	done
