# Release checks: lint, four-state run, gate-level smoke test, coverage and the release report

BUILD ?= build
PYTHON ?= python3
RELEASE_BUILD := $(BUILD)/release

.PHONY: lint lint-selftest four-state four-state-selftest gate-smoke gate-smoke-selftest gate-netlist \
        coverage coverage-block release-report release-report-selftest release-selftest

# Lint of the FPGA design and of the block in the ASIC view
lint:
	tools/lint_all.sh $(RELEASE_BUILD)/lint

lint-selftest:
	tools/lint_all.sh $(RELEASE_BUILD)/lint-selftest selftest

# Four-state run after reset, about ten seconds
four-state:
	@mkdir -p $(RELEASE_BUILD)/fourstate
	@{ tb/fourstate/run_fourstate.sh $(RELEASE_BUILD)/fourstate; echo $$? > $(RELEASE_BUILD)/fourstate/status; } 2>&1 \
	    | tee $(RELEASE_BUILD)/fourstate/four-state.log
	@exit $$(cat $(RELEASE_BUILD)/fourstate/status)

four-state-selftest:
	tb/fourstate/run_fourstate.sh $(RELEASE_BUILD)/fourstate-selftest selftest

# Gate-level netlist of bvm_fpga with the testbench's own parameters
GATE_BUILD := $(RELEASE_BUILD)/gate
GATE_RTL := $(sort $(shell find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' ! -name bvm_top.sv 2>/dev/null))
GATE_PARAMS ?= $(subst -G,-G ,$(or $(TOP_PARAMS),-GSDRAM_INIT_CYCLES=26667 -GVIDEO_HOLD_CYCLES=2500 -GRESET_HOLD_CYCLES=16))
GATE_CELLS := /usr/local/share/yosys/ecp5
GATE_MODEL_LIB := $(BUILD)/model/libbvm_model.a

# The CI build of the top-level testbench runs the same case on the RTL
GATE_RTL_TB := $(BUILD)/top/sim/top_tb

$(GATE_BUILD)/synth/netlist.v: $(GATE_RTL) flow/ecp5_prims.sv tb/gate/synth_gate.sh
	tb/gate/synth_gate.sh $(GATE_BUILD)/synth $(GATE_PARAMS)

gate-netlist: $(GATE_BUILD)/synth/netlist.v

# The testbench of tb/top built on a netlist. The models of DP16KD and
# MULT18X18D come first, so they replace the library's empty DP16KD, and
# every other duplicate module must come from the library's own includes.
# Build with --x-initial 0, because Verilator starts an open cell input at
# the X-initial value and the I/O input flops leave LSR open, which the
# device ties low. Every cell flop has its own initial value anyway.
# BVM_GATE_BENCH lets the bench run without the slot manager scope, which
# a flat netlist lacks, and print the checks it leaves out.
GATE_TB_SOURCES := tb/top/top_tb.cpp tb/top/bench.cpp $(sort $(wildcard tb/top/cases_*.cpp))
GATE_TB_DEPS := $(GATE_TB_SOURCES) tb/top/bench.h tb/top/probe.vlt tb/bfm/bt1120_rx.h tb/bfm/sdram.h tb/bfm/ft600_host.h \
                tb/gate/ecp5_models.sv tb/gate/bvm_fpga_gate.sv $(GATE_MODEL_LIB) mk/release.mk
GATE_VERILATE = verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_fpga \
    --x-assign unique --x-initial 0 -I$(GATE_CELLS) \
    -CFLAGS "-std=c++17 -O2 -DBVM_GATE_BENCH -I$(abspath model/include) -I$(abspath tb/bfm) -I$(abspath tb/top)" \
    -LDFLAGS "$(abspath $(GATE_MODEL_LIB))" \
    tb/top/probe.vlt tb/gate/ecp5_models.sv $(GATE_CELLS)/cells_sim.v

$(GATE_BUILD)/%/top_tb: $(GATE_BUILD)/%/netlist.v $(GATE_TB_DEPS)
	@echo "gate: building the testbench on $<"
	@# Start from an empty folder, because Verilator skips a model it finds up to
	@# date and then prints none of the duplicate-module warnings checked below
	rm -rf $(@D)/obj
	$(GATE_VERILATE) $< tb/gate/bvm_fpga_gate.sv $(abspath $(GATE_TB_SOURCES)) -Mdir $(@D)/obj -o top_tb \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	@if grep '^%Warning-MODDUP' $(@D)/build.log | grep -v "module: 'DP16KD'" | grep -v 'cells_ff.vh\|cells_io.vh'; then \
	    echo "gate: unexpected duplicate modules, see $(@D)/build.log"; exit 1; fi
	@grep -q "MODDUP: $(GATE_CELLS)/cells_sim.v:[0-9:]* Duplicate declaration of module: 'DP16KD'" $(@D)/build.log \
	    || { echo "gate: the DP16KD model did not replace the library black box"; exit 1; }
	cp $(@D)/obj/top_tb $@

$(GATE_BUILD)/sim/netlist.v: $(GATE_BUILD)/synth/netlist.v
	@mkdir -p $(@D)
	cp $< $@

gate-smoke: $(GATE_RTL_TB) $(GATE_BUILD)/sim/top_tb
	@{ sh tb/gate/run_gate_smoke.sh $(GATE_RTL_TB) $(GATE_BUILD)/sim/top_tb $(GATE_BUILD)/logs; \
	    echo $$? > $(GATE_BUILD)/status; } 2>&1 | tee $(GATE_BUILD)/gate-smoke.log
	@exit $$(cat $(GATE_BUILD)/status)

# Planted faults: a record that the model never sent, and a netlist copy
# with the first LUT of the block's record writer inverted
GATE_PLANT_LUT ?= u_block.u_writer.

$(GATE_BUILD)/planted/netlist.v: $(GATE_BUILD)/synth/netlist.v tb/gate/plant_lut.py
	@mkdir -p $(@D)
	$(PYTHON) tb/gate/plant_lut.py $< $@ $(GATE_PLANT_LUT)

# The RTL testbench built without the slot manager probe must still fail,
# because only the gate build may leave those checks out
$(GATE_BUILD)/noprobe/top_tb: $(GATE_RTL_TB)
	@mkdir -p $(@D)
	grep -v bvm_slot_manager tb/top/probe.vlt > $(@D)/probe.vlt
	$(subst tb/top/probe.vlt,$(@D)/probe.vlt,$(TOP_VERILATE)) $(TOP_PARAMS) -Mdir $(@D)/obj > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/top_tb $@

gate-smoke-selftest: $(GATE_RTL_TB) $(GATE_BUILD)/sim/top_tb $(GATE_BUILD)/planted/top_tb $(GATE_BUILD)/noprobe/top_tb
	@caught=0; missed=0; \
	echo "gate-smoke-selftest: record plant on the netlist"; \
	if $(GATE_BUILD)/sim/top_tb smoke --plant record > $(GATE_BUILD)/plant-record.log 2>&1; then \
	    echo "gate-smoke-selftest: record plant NOT caught"; missed=$$((missed + 1)); \
	else echo "gate-smoke-selftest: record plant caught, $$(grep -m1 'FAIL at' $(GATE_BUILD)/plant-record.log | cut -c1-120)"; \
	    caught=$$((caught + 1)); fi; \
	echo "gate-smoke-selftest: netlist with an inverted LUT"; \
	if sh tb/gate/run_gate_smoke.sh $(GATE_RTL_TB) $(GATE_BUILD)/planted/top_tb $(GATE_BUILD)/planted/logs \
	    > $(GATE_BUILD)/plant-lut.log 2>&1; then \
	    echo "gate-smoke-selftest: inverted LUT NOT caught"; missed=$$((missed + 1)); \
	else echo "gate-smoke-selftest: inverted LUT caught, $$(grep -m1 'DIFFER\|FAILED' $(GATE_BUILD)/plant-lut.log)"; \
	    caught=$$((caught + 1)); fi; \
	echo "gate-smoke-selftest: RTL testbench without the slot manager probe"; \
	$(GATE_BUILD)/noprobe/top_tb smoke > $(GATE_BUILD)/noprobe.log 2>&1; \
	if [ $$? != 0 ] && grep -q 'slot manager probe not found' $(GATE_BUILD)/noprobe.log; then \
	    echo "gate-smoke-selftest: missing probe caught, $$(grep -m1 'FAIL at' $(GATE_BUILD)/noprobe.log | cut -c1-120)"; \
	    caught=$$((caught + 1)); \
	else echo "gate-smoke-selftest: missing probe NOT caught"; missed=$$((missed + 1)); fi; \
	echo "$$caught passed, $$missed failed"; [ $$missed = 0 ]

# Line coverage of the top-level testbench and of the block testbench in both views
COVERAGE_BUILD := $(RELEASE_BUILD)/coverage
COVERAGE_BLOCK_RTL := $(wildcard rtl/block/*.sv)
COVERAGE_BLOCK_TB := tb/block/block_tb.cpp tb/block/bench.cpp

# The hook writes each case's counts before the testbench drops its model
$(COVERAGE_BUILD)/block-%/Vbvm_block: $(COVERAGE_BLOCK_TB) tb/block/bench.h $(COVERAGE_BLOCK_RTL) \
        $(wildcard rtl/wrap/*/*.sv) tb/gate/block_coverage_hook.cpp $(GATE_MODEL_LIB)
	@mkdir -p $(@D)
	@echo "coverage: building the block testbench, $* view"
	verilator --cc --exe --build -j 8 -Wno-fatal --coverage-line --top-module bvm_block -Mdir $(@D)/obj \
	    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/block)" \
	    -LDFLAGS "$(abspath $(GATE_MODEL_LIB)) -Wl,--wrap=_ZN10Vbvm_block5finalEv" \
	    $(wildcard rtl/block/*.vlt) $(COVERAGE_BLOCK_RTL) $(wildcard rtl/wrap/$*/*.sv) \
	    $(abspath $(COVERAGE_BLOCK_TB) tb/gate/block_coverage_hook.cpp) -o Vbvm_block \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vbvm_block $@

coverage-block: $(COVERAGE_BUILD)/block-fpga/Vbvm_block $(COVERAGE_BUILD)/block-asic/Vbvm_block
	@status=0; for view in fpga asic; do \
	    dir=$(COVERAGE_BUILD)/block-$$view; rm -rf $$dir/data; mkdir -p $$dir/data; \
	    echo "coverage: block testbench, $$view view"; \
	    BVM_COVERAGE_DIR=$$dir/data $$dir/Vbvm_block --view $$view --cases tests/cases > $$dir/run.log 2>&1 || status=1; \
	    files=$$(ls $$dir/data | wc -l); \
	    echo "    $$(tail -1 $$dir/run.log), $$files coverage file(s)"; \
	    if [ $$files = 0 ]; then echo "coverage: the $$view view wrote no coverage data"; status=1; fi; \
	done; exit $$status

coverage:
	@mkdir -p $(COVERAGE_BUILD)
	@status=0; top=$(BUILD)/top/coverage.dat; touch $(COVERAGE_BUILD)/started; \
	echo "coverage: top-level testbench"; \
	$(MAKE) --no-print-directory top-coverage > $(COVERAGE_BUILD)/top.log 2>&1 || status=1; \
	grep -E '^[0-9]+ passed|failed, see|^make' $(COVERAGE_BUILD)/top.log | sed 's/^/    /'; \
	if [ ! $$top -nt $(COVERAGE_BUILD)/started ]; then echo "coverage: $$top was not written by this run"; top=; status=1; fi; \
	$(MAKE) --no-print-directory coverage-block || status=1; \
	echo "coverage: merging"; \
	rm -f $(COVERAGE_BUILD)/merged.dat; \
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $$top $(COVERAGE_BUILD)/block-*/data/*.dat || status=1; \
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat \
	    | sed 's/^/    verilator_coverage: /'; \
	$(PYTHON) tools/coverage_report.py --summary $(COVERAGE_BUILD)/summary.txt $(COVERAGE_BUILD)/merged.dat || status=1; \
	if [ $$status != 0 ]; then \
	    echo "coverage: FAIL, a testbench or a coverage step failed" | tee -a $(COVERAGE_BUILD)/summary.txt; \
	    echo "0 passed, 1 failed"; \
	else echo "1 passed, 0 failed"; fi; \
	exit $$status

# One table of the release figures
release-report:
	$(PYTHON) tools/release_report.py --build $(BUILD) --seeds "$(or $(SEEDS),1 2 3 4)" --committed-seed $(or $(SEED),1)

release-report-selftest:
	$(PYTHON) tools/release_report.py --selftest

# Every planted fault of the release checks
release-selftest: lint-selftest four-state-selftest gate-smoke-selftest release-report-selftest
