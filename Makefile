# the flow scripts, also read by the synthesis script
export FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := all
include tools/tools.mk
include tools/xcheck.mk

BUILD := build
LEVELS := crd_slice crd_top
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ABSTRACT_SOURCE ?= 6_final
CORNER_VIEWS := slow typ fast
THREADS ?= 4

.PHONY: all signoff synth floorplan place cts grt route final gds abstract clean FORCE
all: gds

# sources: the design file's list where it exists, else the folders with packages first
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
folder_files = $(filter %_pkg.sv,$(sort $(wildcard $(1)))) $(filter-out %_pkg.sv,$(sort $(wildcard $(1))))
RTL_crd_slice := $(or $(call design_files,crd_slice),$(call folder_files,rtl/common/*.sv) $(call folder_files,rtl/slice/*.sv))
RTL_crd_top := $(or $(call design_files,crd_top),$(call folder_files,rtl/common/*.sv) $(call folder_files,rtl/slice/*.sv) $(call folder_files,rtl/top/*.sv))

# macros of each level, read after the cells
SLICE_VIEWS := $(BUILD)/crd_slice/abstract
MACROS_crd_slice := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeregfile_128x64.lib
MACROS_crd_top := $(KIT_LIB)/fakeram7_256x256.lib $(SLICE_VIEWS)/crd_slice_slow.lib
BOXES_crd_top := crd_slice

# the layout flow of one level, in its own build folder
results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base
logs = $(CURDIR)/$(BUILD)/$(1)/logs/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(THREADS) $(ORFS_TOOLS)

# content keys: a stage runs only when the content of its inputs (the earlier stage's key among them)
# or the variables given on the command line differ from what it was last built from, so unchanged
# stages are reused
overrides = $(filter-out STAGE=% ABSTRACT_SOURCE=% THREADS=% BUILD=% RTL_%,$(filter %=%,$(MAKEOVERRIDES)))
fresh = mkdir -p $(@D) && { cat $(1); echo '$(2) $(overrides)'; } | sha256sum > $@.key.new && \
	if [ -e $@ ] && cmp -s $@.key.new $@.key; then rm $@.key.new; echo "$@: unchanged"; exit 0; fi
done = mv $@.key.new $@.key && touch $@
held = $(foreach file,$(2),-o $(call results,$(1))/$(file))

# synthesis
$(BUILD)/%/synth.v: FORCE
	@$(call fresh,tools/synth.tcl constraints/$*_func.sdc $(RTL_$*) $(MACROS_$*),$(BOXES_$*)); \
	HARD_LIBS="$(MACROS_$*)" HARD_MACROS="$(BOXES_$*)" \
	$(SYNTHESIZE) $* $(BUILD)/$* constraints/$*_func.sdc $(RTL_$*) > $(BUILD)/$*/synth.log 2>&1 && \
	$(done)

# layout stages; each clears its own and later results, then runs the flow with the earlier ones held
$(BUILD)/%/floorplan.done: $(BUILD)/%/synth.v FORCE
	@$(call fresh,$<.key flow/common.mk flow/$*/config.mk flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/grid.tcl flow/scan_swap.tcl); \
	mkdir -p $(call results,$*) && rm -f $(call results,$*)/[1-6]_* && \
	cp $< $(call results,$*)/1_2_yosys.v && cp constraints/$*_func.sdc $(call results,$*)/1_2_yosys.sdc && \
	$(call orfs,$*) $(call held,$*,1_2_yosys.v 1_2_yosys.sdc) floorplan && $(done)

$(BUILD)/%/place.done: $(BUILD)/%/floorplan.done FORCE
	@$(call fresh,$<.key flow/scan_stitch.tcl flow/place_repair.tcl); \
	rm -f $(call results,$*)/[3-6]_* && \
	$(call orfs,$*) $(call held,$*,2_floorplan.odb 2_floorplan.sdc) place && $(done)

$(BUILD)/%/cts.done: $(BUILD)/%/place.done FORCE
	@$(call fresh,$<.key flow/pre_cts.tcl flow/post_cts.tcl flow/port_buffers.tcl flow/scan_reorder.tcl $(wildcard flow/$*/clock_*.tcl) \
	  $(wildcard $(call results,$*)/3_6_clock_slices.tcl)); \
	rm -f $(call results,$*)/[4-6]_* && \
	$(call orfs,$*) $(call held,$*,3_place.odb 3_place.sdc) cts && $(done)

# the top's trial trees on its placement derive the latency that the slices' clock pins ask of the
# tree stage. The tree's response to that latency is far from linear, so the trials step down from
# the view's latency in 5 ps steps, up to nine of them, and the latency whose tree landed closest is
# kept, so that the tree stage builds that very tree again
TRIAL_LOG = $(call logs,crd_top)/3_6_clock_trial
$(BUILD)/crd_top/clock_trial.done: $(BUILD)/crd_top/place.done FORCE
	@$(call fresh,$<.key flow/pre_cts.tcl flow/crd_top/clock_input_registers.tcl flow/crd_top/clock_trial.tcl \
	  $(SLICE_VIEWS)/crd_slice_slow.lib $(SLICE_VIEWS)/crd_slice_slow_clock.txt); \
	rm -f $(call results,crd_top)/3_6_clock_slices.tcl $(TRIAL_LOG)_*.log && \
	for trial in 0 1 2 3 4 5 6 7 8; do \
	  latency=$$(awk -v step=$$trial '/^clock trial: view insertion/ {printf "%.1f", $$14 - 5 * step}' \
	    $(TRIAL_LOG)_0.log 2>/dev/null); \
	  $(call orfs,crd_top) $${latency:+CLOCK_TRIAL_LATENCY=$$latency} RUN_SCRIPT=$(CURDIR)/flow/crd_top/clock_trial.tcl \
	    RUN_LOG_NAME_STEM=3_6_clock_trial_$$trial run > /dev/null || exit 1; \
	  line=$$(grep "^clock trial: latency" $(TRIAL_LOG)_$$trial.log) || exit 1; \
	  echo "$$line"; \
	  echo "$$line" | awk '{exit !($$6 < 2 && $$6 > -2)}' && break; \
	done; \
	cat $(TRIAL_LOG)_*.log | awk '/^clock trial: latency/ {offset = $$6 < 0 ? -$$6 : $$6; \
	  if (best == "" || offset < best) {best = offset; latency = $$4}} \
	  END {if (latency == "") exit 1; print "set slice_clock_latency " latency}' \
	  > $(call results,crd_top)/3_6_clock_slices.tcl && \
	cat $(call results,crd_top)/3_6_clock_slices.tcl && $(done)

$(BUILD)/crd_top/cts.done: $(BUILD)/crd_top/clock_trial.done

$(BUILD)/%/grt.done: $(BUILD)/%/cts.done FORCE
	@$(call fresh,$<.key); \
	rm -f $(call results,$*)/[5-6]_* && \
	$(call orfs,$*) $(call held,$*,4_cts.odb 4_cts.sdc) grt && $(done)

$(BUILD)/%/route.done: $(BUILD)/%/grt.done FORCE
	@$(call fresh,$<.key); \
	rm -f $(call results,$*)/5_[2-3]_* $(call results,$*)/5_route.* $(call results,$*)/6_* && \
	$(call orfs,$*) $(call held,$*,5_1_grt.odb 5_1_grt.sdc) route && $(done)

$(BUILD)/%/final.done: $(BUILD)/%/route.done FORCE
	@$(call fresh,$<.key $(wildcard flow/$*/final_rc.tcl)); \
	rm -f $(call results,$*)/6_* && \
	$(call orfs,$*) $(call held,$*,5_route.odb 5_route.sdc) \
	  $(call logs,$*)/6_report.log $(call results,$*)/6_final.v $(call results,$*)/6_final.sdc $(call results,$*)/6_final.def && \
	$(done)

# hold trim on the routed top: the routed results are kept as 6_routed_*, each run starts from them, and
# a changed layout goes through the final report again
ECO_KEPT := 1_fill.odb 1_fill.sdc final.odb final.def final.v final.spef final.sdc

$(BUILD)/crd_top/eco.done: $(BUILD)/crd_top/final.done FORCE
	@$(call fresh,$<.key flow/crd_top/eco_hold_trim.tcl); \
	cd $(call results,crd_top) && \
	for file in $(ECO_KEPT); do \
	  if [ ! -e 6_routed_$$file ]; then cp 6_$$file 6_routed_$$file || exit 1; fi; \
	  cp 6_routed_$$file 6_$$file || exit 1; \
	done; \
	rm -f 6_eco.odb 6_eco.spef 6_final.gds 6_1_merged.gds && cd $(CURDIR) && \
	$(call orfs,crd_top) run RUN_SCRIPT=$(CURDIR)/flow/crd_top/eco_hold_trim.tcl RUN_LOG_NAME_STEM=6_eco > /dev/null && \
	grep -q "^eco: done" $(call logs,crd_top)/6_eco.log && grep "^eco" $(call logs,crd_top)/6_eco.log && \
	if [ -e $(call results,crd_top)/6_eco.odb ]; then \
	  cp $(call results,crd_top)/6_eco.odb $(call results,crd_top)/6_1_fill.odb && \
	  $(call orfs,crd_top) do-6_report; \
	fi && $(done)

$(BUILD)/crd_top/gds.done: $(BUILD)/crd_top/eco.done
eco-crd_top: $(BUILD)/crd_top/eco.done

$(BUILD)/%/gds.done: $(BUILD)/%/final.done FORCE
	@$(call fresh,$<.key $(wildcard $(@D)/eco.done.key)); \
	$(call orfs,$*) $(call held,$*,6_final.def 6_final.v) gds && $(done)

# the slice's views for the top, one session for each corner
ABSTRACT_STAGE := $(if $(filter 3_place,$(ABSTRACT_SOURCE)),place,final)

$(SLICE_VIEWS)/crd_slice_slow.lib: $(BUILD)/crd_slice/$(ABSTRACT_STAGE).done FORCE
	@$(call fresh,$<.key flow/common.mk flow/write_views.tcl constraints/crd_slice_func.sdc,$(ABSTRACT_SOURCE)); \
	rm -f $(call results,crd_slice)/crd_slice_*.lib $(call results,crd_slice)/crd_slice_*_clock.txt \
	  $(call results,crd_slice)/crd_slice.lef && \
	for corner in $(CORNER_VIEWS); do \
	  $(call orfs,crd_slice) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner FLOW_VIEWS=1 \
	    RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  cp $(call results,crd_slice)/crd_slice_$$corner.lib $(call results,crd_slice)/crd_slice_$${corner}_clock.txt \
	    $(SLICE_VIEWS)/ || exit 1; \
	done; \
	cp $(call results,crd_slice)/crd_slice.lef $(SLICE_VIEWS)/ && $(done)

$(BUILD)/crd_top/synth.v: $(SLICE_VIEWS)/crd_slice_slow.lib
$(BUILD)/crd_top/gds.done: $(BUILD)/crd_slice/gds.done

# reports on a stage: the floorplan and scan check, timing and area, and a picture (make check-crd_slice STAGE=3_place)
STAGE ?= 3_place
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEFS_crd_slice := $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_128x64.lef
LEFS_crd_top := $(KIT_LEF)/fakeram7_256x256.lef $(SLICE_VIEWS)/crd_slice.lef

check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl CHECK_STAGE=$(STAGE) RUN_LOG_NAME_STEM=check_$(STAGE)
	grep -q "^layout check: PASS" $(call logs,$*)/check_$(STAGE).log

report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_stage.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

image-%:
	LAYOUT_DB=$(call results,$*)/$(STAGE).odb LAYOUT_DEF=$(BUILD)/$*/$(STAGE).def $(LAYOUT_SHELL) scripts/write_def.tcl
	LAYOUT_LEFS="$(LEFS_$*)" LAYOUT_DEF=$(BUILD)/$*/$(STAGE).def LAYOUT_IMAGE=$(BUILD)/$*/$(STAGE)_full.png LAYOUT_WIDTH=$(or $(DRAW_WIDTH),1800) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
	python3 scripts/shrink_image.py $(BUILD)/$*/$(STAGE)_full.png $(BUILD)/$*/$(STAGE).png 900

# one command a stage and level: make synth-crd_slice, place-crd_top, ...
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach stage,floorplan place cts grt route final gds,$(foreach level,$(LEVELS),$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).done)))
$(foreach stage,synth floorplan place cts grt route final gds,$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
abstract: $(SLICE_VIEWS)/crd_slice_slow.lib

# the top's supply feed points follow its core and its routed M9 straps (make signoff/crd_top_bumps.toml)
signoff/crd_top_bumps.toml: FORCE
	python3 scripts/bump_sources.py $$($(call orfs,crd_top) print-CORE_AREA | sed -n 's/^CORE_AREA: //p') \
	  $(call results,crd_top)/6_final.def > $@

# The top's static drop with each slice's current spread along its supply pins, fed at the committed
# bump points, with the instance power of the top's sign-off run, each bank's array at the 3.0 mW of
# the specification, and each slice at its own sign-off power. Sign-off's ir check puts a slice's
# current at the middle of each pin, so the two readings bound the drop from both sides.
DROP_DIR = $(BUILD)/static_drop
DROP_POWER = $(BUILD)/signoff/crd_top/power/instances.tsv
DROP_SLICE_W = $(shell python3 -c 'import json; print(json.load(open("$(BUILD)/signoff/crd_slice/report.json"))["figures"]["power_mw"] / 1000)' 2>/dev/null)
drop = LAYOUT_DB=$(call results,crd_top)/6_final.odb DROP_POWER=$(DROP_POWER) DROP_SLICE_W=$(DROP_SLICE_W) \
	DROP_BANK_W=0.003 DROP_LIMIT_PCT=2.5 DROP_OUT=$(1) $(2) $(LAYOUT_SHELL) scripts/static_drop.tcl > $(1).log 2>&1

static-drop:
	mkdir -p $(DROP_DIR)
	$(call drop,$(DROP_DIR)/routed,DROP_SOURCES=signoff/crd_top_bumps.toml); grep "^static drop" $(DROP_DIR)/routed.log
	grep -q "^static drop: PASS" $(DROP_DIR)/routed.log

# the same with each rail fed at its first bump alone, which must fail
static-drop-bad:
	mkdir -p $(DROP_DIR)
	python3 -c 'import re, sys; text = open("signoff/crd_top_bumps.toml").read(); \
	  print(re.sub(r"(sources\.\w+ = \[\n(?:  .*\n){5})(?:  .*\n)*", r"\1", text), end="")' > $(DROP_DIR)/one_bump.toml
	$(call drop,$(DROP_DIR)/one_bump,DROP_SOURCES=$(DROP_DIR)/one_bump.toml); grep "^static drop" $(DROP_DIR)/one_bump.log
	grep -q "^static drop: VDD .* FAIL" $(DROP_DIR)/one_bump.log && ! grep -q "^static drop: PASS" $(DROP_DIR)/one_bump.log

# design aid: the grid script built again on the routed top's cells, and solved as above
grid-trial:
	mkdir -p $(DROP_DIR)
	$(call drop,$(DROP_DIR)/trial,DROP_GRID=flow/crd_top/grid.tcl); grep "^static drop" $(DROP_DIR)/trial.log

.PHONY: static-drop static-drop-bad grid-trial

# every level to GDS, sign-off on each, then the project's own checks of what sign-off does not
# measure; every step runs, and the target fails if any failed
OWN_CHECKS := utilization channel-width clock-slew-crd_slice clock-slew-crd_top scan-flush-crd_slice \
	scan-flush-crd_top xcheck-crd_slice xcheck-crd_top flat-timing flat-timing-bad ref-latency static-drop \
	static-drop-bad equiv-crd_slice equiv-crd_top clock-gating-crd_slice clock-gating-crd_top clock-gating-bad \
	slice-outline slice-outline-bad
# (SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
signoff: gds-crd_slice gds-crd_top
	$(MAKE) --no-print-directory bumps-check
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/crd_slice.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/crd_top.toml || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || status=1; done; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory report-$$level STAGE=6_final THREADS=$(THREADS) > /dev/null || status=1; \
	  python3 scripts/vt_share.py $$level 6_final || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

.SECONDARY:
FORCE:

# a stage's layout as DEF, which sign-off reads (make def-crd_slice STAGE=3_place)
def-%:
	LAYOUT_DB=$(call results,$*)/$(STAGE).odb LAYOUT_DEF=$(BUILD)/$*/$(STAGE).def $(LAYOUT_SHELL) scripts/write_def.tcl

# signal nets left without wires on a routed stage (make unrouted-crd_slice STAGE=6_final)
unrouted-%:
	LAYOUT_DB=$(call results,$*)/$(STAGE).odb $(LAYOUT_SHELL) scripts/count_unrouted.tcl > $(BUILD)/$*/unrouted_$(STAGE).log

# hand-off views of each routed level under $(HANDOFF)/LEVEL (make handoff, or handoff-crd_top); the
# standalone constraints are compared with the committed ones on the netlist, and the comparison must
# fail on a copy whose port delays count from the clock's edge
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_KEYS_crd_slice := crd_slice=$(BUILD)/crd_slice/gds.done.key
HANDOFF_KEYS_crd_top := crd_top=$(BUILD)/crd_top/gds.done.key $(HANDOFF_KEYS_crd_slice)
handoff_dir = $(abspath $(or $(HANDOFF),$(BUILD)/handoff))/$(1)
handoff_run = $(call orfs,$(1)) LOG_DIR=$(call handoff_dir,$(1))/logs

handoff: handoff-crd_slice handoff-crd_top

handoff-%: $(BUILD)/%/gds.done
	rm -rf $(call handoff_dir,$*) && mkdir -p $(call handoff_dir,$*)/logs
	cp $(addprefix $(call results,$*)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) $(call handoff_dir,$*)/
	# sign-off's own extraction of the layout that it signed off (make signoff first): maximum RC at the
	# slow corner and minimum RC at the fast one, which are one set of rules on ASAP7
	cp $(BUILD)/signoff/$*/parasitics/SS.spef $(call handoff_dir,$*)/$*_max_rc.spef
	cp $(BUILD)/signoff/$*/parasitics/FF.spef $(call handoff_dir,$*)/$*_min_rc.spef
	sed '/^ *set_driving_cell/d' constraints/$*_func.sdc > $(call handoff_dir,$*)/logs/views_func.sdc
	for corner in $(CORNER_VIEWS); do \
	  $(call handoff_run,$*) ABSTRACT_SOURCE=6_final CORNERS=$$corner FLOW_VIEWS=1 \
	    FLOW_SDC=$(call handoff_dir,$*)/logs/views_func.sdc VIEWS_DIR=$(call handoff_dir,$*) \
	    RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(CORNER_VIEWS); do for step in write check; do \
	  $(call handoff_run,$*) CORNERS=$$corner HANDOFF_STEP=$$step HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(CURDIR)/constraints/$*_$$mode.sdc HANDOFF_OUT=$(call handoff_dir,$*)/$*_$${mode}_$$corner.sdc \
	    HANDOFF_SLACK=$(call handoff_dir,$*)/logs/$${mode}_$$corner.slack HANDOFF_DB=$(call handoff_dir,$*)/6_final.odb \
	    HANDOFF_SPEF=$(call handoff_dir,$*)/6_final.spef HANDOFF_NETLIST=$(call handoff_dir,$*)/6_final.v \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${step}_$${mode}_$$corner run > /dev/null || exit 1; \
	done; done; done
	cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNER_VIEWS),$(call handoff_dir,$*)/logs/sdc_check_$(mode)_$(corner).log)) \
	  | grep "^handoff sdc: .*: PASS$$" | tee $(call handoff_dir,$*)/logs/sdc_check.txt
	test $$(wc -l < $(call handoff_dir,$*)/logs/sdc_check.txt) -eq $(words $(foreach mode,$(HANDOFF_MODES),$(CORNER_VIEWS)))
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(call handoff_dir,$*)/$*_func_slow.sdc > $(call handoff_dir,$*)/logs/bad_func_slow.sdc
	! $(call handoff_run,$*) CORNERS=slow HANDOFF_STEP=check HANDOFF_MODE=func HANDOFF_OUT=$(call handoff_dir,$*)/logs/bad_func_slow.sdc \
	  HANDOFF_SLACK=$(call handoff_dir,$*)/logs/func_slow.slack HANDOFF_SPEF=$(call handoff_dir,$*)/6_final.spef \
	  HANDOFF_NETLIST=$(call handoff_dir,$*)/6_final.v RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_check_bad run > /dev/null
	grep "^handoff sdc: .* differ: FAIL$$" $(call handoff_dir,$*)/logs/sdc_check_bad.log
	python3 scripts/handoff_manifest.py $(call handoff_dir,$*) $(HANDOFF_KEYS_$*) > $(call handoff_dir,$*)/manifest.txt

.PHONY: handoff

# flat timing of the routed top with the slices' routed netlists and parasitics, one session for each
# corner and mode (make flat-timing); the sessions rerun when a layout, the constraints or the script
# change, and the old logs go first, so that no older log can be read
FLAT_DIR ?= $(CURDIR)/$(BUILD)/flat_timing
FLAT_SDC_DIR ?= $(CURDIR)/constraints
FLAT_INPUTS = $(addprefix $(call results,crd_top)/,6_final.v 6_final.spef) \
	$(addprefix $(call results,crd_slice)/,6_final.v 6_final.spef) \
	$(FLAT_SDC_DIR)/crd_top_func.sdc $(FLAT_SDC_DIR)/crd_top_shift.sdc scripts/flat_timing.tcl

$(FLAT_DIR)/sessions.done: FORCE
	@$(call fresh,$(FLAT_INPUTS)); \
	rm -f $(FLAT_DIR)/*.log && \
	for corner in slow fast; do for mode in func shift; do \
	  $(call orfs,crd_top) LOG_DIR=$(FLAT_DIR) RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl \
	    RUN_LOG_NAME_STEM=$${corner}_$${mode} FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_SDC=$(FLAT_SDC_DIR)/crd_top_$$mode.sdc \
	    FLAT_TOP_NETLIST=$(call results,crd_top)/6_final.v FLAT_TOP_SPEF=$(call results,crd_top)/6_final.spef \
	    FLAT_SLICE_NETLIST=$(call results,crd_slice)/6_final.v FLAT_SLICE_SPEF=$(call results,crd_slice)/6_final.spef \
	    FLAT_SLICE_LIBS="$(MACROS_crd_slice)" run > /dev/null; \
	done; done; \
	for session in slow_func slow_shift fast_func fast_shift; do \
	  tail -n 1 $(FLAT_DIR)/$$session.log | grep -qx "flat timing: done" || { echo "$$session: did not finish"; exit 1; }; \
	done; \
	$(done)

flat-timing: $(FLAT_DIR)/sessions.done
	python3 scripts/flat_timing.py $(FLAT_DIR)

# flat timing must fail on a copy of the constraints with an 800 ps period, on the missed register
# paths and not only on another miss
FLAT_BAD_DIR ?= $(CURDIR)/$(BUILD)/flat_timing_bad
flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/constraints
	sed 's/-period 909 /-period 800 /' constraints/crd_top_func.sdc > $(FLAT_BAD_DIR)/constraints/crd_top_func.sdc
	cp constraints/crd_top_shift.sdc $(FLAT_BAD_DIR)/constraints/
	! cmp -s constraints/crd_top_func.sdc $(FLAT_BAD_DIR)/constraints/crd_top_func.sdc
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/logs \
	  FLAT_SDC_DIR=$(FLAT_BAD_DIR)/constraints > $(FLAT_BAD_DIR)/verdict.log 2>&1
	grep "^miss slow func setup class register_" $(FLAT_BAD_DIR)/verdict.log
	grep "^flat timing: FAIL" $(FLAT_BAD_DIR)/verdict.log

# the reference read's seven cycles, from every bank to every slice, in flat timing
# and the top bench's count of each pair in sign-off's latency run (make signoff runs it first)
REF_LATENCY_BENCH ?= $(BUILD)/signoff/crd_top/bench/run.test=latency,case=top_latency.log
ref-latency: flat-timing
	python3 scripts/ref_latency.py $(FLAT_DIR) --bench "$(REF_LATENCY_BENCH)" --rst $(FLAT_DIR)/pairs.rst

# slice utilization against the specification's 63%, within one point (UTILIZATION_DB for another
# database)
UTILIZATION_DB ?= $(call results,crd_slice)/6_final.odb
utilization:
	LAYOUT_DB=$(UTILIZATION_DB) $(LAYOUT_SHELL) scripts/utilization.tcl

# plain channels between the top's slices, at most 12 um
channel-width:
	LAYOUT_DB=$(call results,crd_top)/6_final.odb $(LAYOUT_SHELL) scripts/channel_width.tcl

# clock tree slew of a routed level at each corner and mode, one session each, held to the clock path
# limit of each mode's SDC (make clock-slew-crd_slice); old logs go first, so that a session that
# fails can't leave an earlier one to be read
CLOCK_SLEW_LOGS = $(CURDIR)/$(BUILD)/$*/clock_slew
clock-slew-%:
	rm -rf $(CLOCK_SLEW_LOGS)
	for corner in slow typ fast; do for mode in func shift; do \
	  $(call orfs,$*) LOG_DIR=$(CLOCK_SLEW_LOGS) CORNERS=$$corner CLOCK_SLEW_MODE=$$mode \
	    CLOCK_SLEW_SDC=$(CURDIR)/constraints/$*_$$mode.sdc RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl \
	    RUN_LOG_NAME_STEM=$${corner}_$${mode} run > /dev/null; \
	done; done
	python3 scripts/clock_slew.py $* $(CLOCK_SLEW_LOGS)

# flip-flops behind a clock gate, per unit, on the synthesized and the final netlist of a level
# (make clock-gating-crd_slice); the tables go to build/clock_gating/LEVEL.rst
CLOCK_GATING_DIR := $(BUILD)/clock_gating
clock-gating-%: FORCE
	mkdir -p $(CLOCK_GATING_DIR)
	python3 scripts/clock_gating.py $* $(BUILD)/$*/synth.v $(call results,$*)/6_final.v \
	  --rst $(CLOCK_GATING_DIR)/$*.rst

# the check must fail on a slice netlist whose lane clock gates are bypassed
CLOCK_GATING_BAD := $(CLOCK_GATING_DIR)/crd_slice_lanes_ungated.v
clock-gating-bad:
	mkdir -p $(CLOCK_GATING_DIR)
	python3 scripts/clock_gating.py crd_slice $(BUILD)/crd_slice/synth.v --ungate u_decoder.g_lane \
	  --write $(CLOCK_GATING_BAD)
	! python3 scripts/clock_gating.py crd_slice $(CLOCK_GATING_BAD) > $(CLOCK_GATING_DIR)/bad.log 2>&1
	cat $(CLOCK_GATING_DIR)/bad.log
	grep -q "^clock gating crd_slice crd_slice_lanes_ungated: FAIL .* under [0-9]*%$$" $(CLOCK_GATING_DIR)/bad.log

.PHONY: clock-gating-bad

# the slice's die side must be the one derived from its synthesized netlist at 63% utilization, and
# the check must fail on a copy of the flow settings with the side one M4 pitch larger
slice-outline: $(BUILD)/crd_slice/synth.v
	python3 scripts/slice_outline.py --netlist $(BUILD)/crd_slice/synth.v

slice-outline-bad: $(BUILD)/crd_slice/synth.v
	python3 -c 'import re, sys; text = open("flow/common.mk").read(); \
	  side = float(re.search(r"^SLICE_SIZE = ([\d.]+)$$", text, re.M).group(1)); \
	  print(re.sub(r"^SLICE_SIZE = .*$$", f"SLICE_SIZE = {side + 0.048:.3f}", text, flags=re.M), end="")' \
	  > $(BUILD)/slice_outline_bad.mk
	! python3 scripts/slice_outline.py --netlist $(BUILD)/crd_slice/synth.v --flow $(BUILD)/slice_outline_bad.mk \
	  > $(BUILD)/slice_outline_bad.log
	cat $(BUILD)/slice_outline_bad.log
	grep -q "^slice outline: FAIL SLICE_SIZE" $(BUILD)/slice_outline_bad.log

.PHONY: slice-outline slice-outline-bad

# the committed bump feed points must be the generator's for the current core and the routed top's M9
# straps
bumps-check:
	python3 scripts/bump_sources.py $$($(call orfs,crd_top) print-CORE_AREA | sed -n 's/^CORE_AREA: //p') \
	  $(call results,crd_top)/6_final.def > $(BUILD)/crd_top_bumps.toml
	cmp $(BUILD)/crd_top_bumps.toml signoff/crd_top_bumps.toml

.PHONY: utilization channel-width bumps-check

# every check of the project, as CI runs it
.PHONY: ci flat-timing flat-timing-bad ref-latency
ci:
	THREADS=$(THREADS) scripts/ci.sh
