# equivalence of each level's routed netlist to its source: make equiv-crd_slice, make equiv-crd_top
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 1800
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?=

# level, netlist, folder
equiv_netlist = $(or $(EQUIV_NETLIST),$(call results,$(1))/6_final.v)
equiv_run = HARD_LIBS="$(MACROS_$(1))" HARD_MACROS="$(BOXES_$(1))" EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(2) $(3)/$(1) constraints/$(1)_func.sdc $(RTL_$(1))

equiv-%: FORCE
	$(call equiv_run,$*,$(call equiv_netlist,$*),$(EQUIV_DIR))

# the step must find a changed gate: the AND2 that drives a control register becomes an OR2, and only
# a difference (exit 1 of the checker) passes, so a check that could not run is no pass here either.
# The register's cone is small, because a gate deep in the lanes' arithmetic was not decided within
# the budget once unknown values of the RTL stopped being don't-cares.
EQUIV_BAD_REGISTER_crd_slice := u_decoder.u_unpacker.map_slot_valid$$_SDFF_PP0_
EQUIV_BAD_REGISTER_crd_top := u_ring.g_node[4].u_node.state[2]$$_SDFFE_PP0P_
equiv-bad-%: FORCE
	mkdir -p $(EQUIV_DIR)/bad
	python3 tools/equiv_bad.py $(call equiv_netlist,$*) '$(EQUIV_BAD_REGISTER_$*)' $(EQUIV_DIR)/bad/$*_one_gate.v
	! cmp -s $(EQUIV_DIR)/bad/$*_one_gate.v $(call equiv_netlist,$*)
	$(call equiv_run,$*,$(EQUIV_DIR)/bad/$*_one_gate.v,$(EQUIV_DIR)/bad) > $(EQUIV_DIR)/bad/$*.log || true
	cat $(EQUIV_DIR)/bad/$*.log
	grep -q "^equiv $*: exit 1 after" $(EQUIV_DIR)/bad/$*.log

# a shallow bad input as well: the buffer that drives an output port becomes an inverter, so the
# registers still pair and only the port differs; again only exit 1 of the checker passes
EQUIV_BAD_PORT_crd_slice := evt_crc
EQUIV_BAD_PORT_crd_top := ing_credit_valid
equiv-bad-port-%: FORCE
	mkdir -p $(EQUIV_DIR)/bad_port
	python3 tools/equiv_bad.py --port $(call equiv_netlist,$*) '$(EQUIV_BAD_PORT_$*)' $(EQUIV_DIR)/bad_port/$*_one_gate.v
	! cmp -s $(EQUIV_DIR)/bad_port/$*_one_gate.v $(call equiv_netlist,$*)
	$(call equiv_run,$*,$(EQUIV_DIR)/bad_port/$*_one_gate.v,$(EQUIV_DIR)/bad_port) > $(EQUIV_DIR)/bad_port/$*.log || true
	cat $(EQUIV_DIR)/bad_port/$*.log
	grep -q "^equiv $*: exit 1 after" $(EQUIV_DIR)/bad_port/$*.log

# the slice again, with the AND2 before a register that drives an output port through one inverter
# and its buffer: a changed gate in register logic that the step decides within its budget
EQUIV_BAD_OUTPUT_REGISTER := u_block_input.blk_credit_valid$$$$_SDFF_PP0_
equiv-bad-output-reg-crd_slice: FORCE
	$(MAKE) --no-print-directory equiv-bad-crd_slice EQUIV_DIR=$(EQUIV_DIR)/output_reg \
	  'EQUIV_BAD_REGISTER_crd_slice=$(EQUIV_BAD_OUTPUT_REGISTER)'
