# Top-level testbench of bvm_fpga

BUILD ?= build
TOP_BUILD := $(BUILD)/top
TOP_MODEL_LIB := $(BUILD)/model/libbvm_model.a

TOP_RTL_DIRS := rtl/fpga rtl/fpga/capture rtl/fpga/sdram rtl/fpga/usb rtl/fpga/regs rtl/fpga/io \
                rtl/lib rtl/wrap/fpga rtl/block
TOP_RTL := $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv))
TOP_WAIVERS := $(wildcard rtl/block/*.vlt rtl/fpga/*.vlt rtl/fpga/*/*.vlt rtl/lib/*.vlt)
TOP_TB_SOURCES := tb/top/top_tb.cpp tb/top/bench.cpp
TOP_TB_DEPS := $(TOP_TB_SOURCES) tb/top/bench.h tb/top/probe.vlt tb/bfm/bt1120_rx.h tb/bfm/sdram.h \
               tb/bfm/ft600_host.h mk/top.mk $(wildcard model/include/bvm/*.h) $(TOP_RTL) $(TOP_WAIVERS) \
               $(TOP_MODEL_LIB)

# The board's SDRAM wait, video hold and reset hold, which cost little simulated time
TOP_PARAMS ?= -GSDRAM_INIT_CYCLES=26667 -GVIDEO_HOLD_CYCLES=2500 -GRESET_HOLD_CYCLES=16
TOP_JOBS ?= 8

TOP_VERILATE = verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_fpga \
    --x-assign unique --x-initial 0 \
    $(addprefix -y ,$(TOP_RTL_DIRS)) \
    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/bfm) -I$(abspath tb/top)" \
    -LDFLAGS "$(abspath $(TOP_MODEL_LIB))" \
    tb/top/probe.vlt $(TOP_WAIVERS) rtl/fpga/bvm_fpga.sv $(abspath $(TOP_TB_SOURCES)) -o top_tb

.PHONY: top-lint top-build top-test top-test-full top-selftest top-coverage

top-lint:
	@test -f rtl/fpga/bvm_fpga.sv || { echo "top-lint: rtl/fpga/bvm_fpga.sv missing"; exit 1; }
	verilator --lint-only -Wall --top-module bvm_fpga $(addprefix -y ,$(TOP_RTL_DIRS)) $(TOP_WAIVERS) \
	    rtl/fpga/bvm_fpga.sv

$(TOP_BUILD)/sim/top_tb: $(TOP_TB_DEPS)
	@mkdir -p $(@D)
	@echo "top: building the CI testbench"
	$(TOP_VERILATE) $(TOP_PARAMS) -Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(TOP_BUILD)/full/top_tb: $(TOP_TB_DEPS)
	@mkdir -p $(@D)
	@echo "top: building the full-size testbench"
	$(TOP_VERILATE) $(TOP_PARAMS) -Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(TOP_BUILD)/coverage/top_tb: $(TOP_TB_DEPS)
	@mkdir -p $(@D)
	@echo "top: building the testbench with line coverage"
	$(TOP_VERILATE) $(TOP_PARAMS) --coverage-line -Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

top-build: $(TOP_BUILD)/sim/top_tb

# Every CI case runs in its own process, and the script adds up the results
top-test: $(TOP_BUILD)/sim/top_tb
	sh tb/top/run_top_test.sh $(TOP_BUILD)/sim/top_tb $(TOP_BUILD)/logs $(TOP_JOBS)

top-selftest: $(TOP_BUILD)/sim/top_tb
	sh tb/top/run_top_test.sh $(TOP_BUILD)/sim/top_tb $(TOP_BUILD)/selftest $(TOP_JOBS) planted

top-test-full: $(TOP_BUILD)/full/top_tb
	{ $(TOP_BUILD)/full/top_tb full_hd; echo $$? > $(TOP_BUILD)/full.rc; } | tee $(TOP_BUILD)/full.log; \
	exit $$(cat $(TOP_BUILD)/full.rc)

top-coverage: $(TOP_BUILD)/coverage/top_tb
	sh tb/top/run_top_test.sh $(TOP_BUILD)/coverage/top_tb $(TOP_BUILD)/coverage/logs $(TOP_JOBS) coverage; \
	status=$$?; \
	verilator_coverage --write $(TOP_BUILD)/coverage.dat $(TOP_BUILD)/coverage/logs/*.dat && \
	verilator_coverage --annotate $(TOP_BUILD)/coverage/annotated --annotate-min 1 $(TOP_BUILD)/coverage.dat && \
	python3 tb/top/coverage_summary.py $(TOP_BUILD)/coverage.dat > $(TOP_BUILD)/coverage/summary.txt; \
	figure=$$?; \
	cat $(TOP_BUILD)/coverage/summary.txt; \
	[ $$status = 0 ] && [ $$figure = 0 ]
