# Registers that survive a domain reset

BUILD ?= build
PYTHON ?= python3
SURVIVORS_BUILD := $(BUILD)/survivors
SURVIVORS_NETLIST := $(SURVIVORS_BUILD)/bvm_fpga.json
SURVIVORS_TABLE := tests/cases/reset_survivors.txt

.PHONY: reset-survivors reset-survivors-selftest

# Elaborate without mapping, so that every register keeps its RTL name
$(SURVIVORS_NETLIST): flow/ecp5_prims.sv $(FLOW_RTL)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $(@D)/rtl.f
	@echo "reset-survivors: elaborating bvm_fpga from $(words $^) source files"
	@yosys -q -l $(@D)/yosys.log -p "read_slang -f $(@D)/rtl.f --top bvm_fpga; hierarchy -top bvm_fpga; \
	    proc; flatten; opt_clean; write_json $@.part" || { tail -20 $(@D)/yosys.log; exit 1; }
	@mv $@.part $@

reset-survivors: $(SURVIVORS_NETLIST) reset-survivors-selftest
	$(PYTHON) tools/reset_survivors.py $(SURVIVORS_NETLIST) $(SURVIVORS_TABLE) \
	    --report $(SURVIVORS_BUILD)/flags.tsv

reset-survivors-selftest:
	$(PYTHON) tools/reset_survivors.py --selftest $(SURVIVORS_BUILD)/selftest
