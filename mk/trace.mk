# Trace buffer: unit test, lint, planted faults, EBR mapping and out-of-context timing

BUILD ?= build
TRACE_BUILD := $(BUILD)/trace

TRACE_RTL := rtl/fpga/trace/bvm_trace.sv
TRACE_TB := tb/unit/trace/tb_trace.cpp
TRACE_VERILATOR := verilator --cc --exe --build -j 4 -Wall --top-module bvm_trace -o tb_trace \
    -CFLAGS "-std=c++17 -O2"

.PHONY: trace-test trace-lint trace-test-planted trace-synth trace-ooc

trace-lint:
	verilator --lint-only -Wall --top-module bvm_trace $(TRACE_RTL)

$(TRACE_BUILD)/obj/tb_trace: $(TRACE_RTL) $(TRACE_TB)
	@mkdir -p $(@D)
	@echo "trace-test: building the testbench"
	@$(TRACE_VERILATOR) -Mdir $(@D) $(TRACE_RTL) $(abspath $(TRACE_TB)) >$(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

trace-test: $(TRACE_BUILD)/obj/tb_trace
	timeout 60 $<

# Each planted fault is a one-line substitution in a copy of the RTL, and the
# testbench must fail on it
TRACE_PLANT_edge := s/match && !match_last/match/
TRACE_PLANT_stop := s/remaining == 11'd1/remaining == 11'd2/
TRACE_PLANT_word := s/word_select == 2'd2/word_select == 2'd1/
TRACE_PLANT_ready := s/= done && done_last;/= done;/
TRACE_PLANTS := edge stop word ready

trace-test-planted: $(addprefix trace-plant-,$(TRACE_PLANTS))

trace-plant-%: $(TRACE_RTL) $(TRACE_TB)
	@mkdir -p $(TRACE_BUILD)/plant-$*
	@echo "trace-test-planted: $* ($(TRACE_PLANT_$*))"
	@test -n "$(TRACE_PLANT_$*)" || { echo "trace-test-planted: no fault named $*"; exit 1; }
	@sed -e "$(TRACE_PLANT_$*)" $(TRACE_RTL) >$(TRACE_BUILD)/plant-$*/bvm_trace.sv
	@if cmp -s $(TRACE_RTL) $(TRACE_BUILD)/plant-$*/bvm_trace.sv; then \
	    echo "trace-test-planted: $* matched no line of $(TRACE_RTL)"; exit 1; fi
	@$(TRACE_VERILATOR) -Wno-fatal -Mdir $(TRACE_BUILD)/plant-$*/obj $(TRACE_BUILD)/plant-$*/bvm_trace.sv \
	    $(abspath $(TRACE_TB)) >$(TRACE_BUILD)/plant-$*/build.log 2>&1 \
	    || { tail -20 $(TRACE_BUILD)/plant-$*/build.log; exit 1; }
	@if timeout 60 $(TRACE_BUILD)/plant-$*/obj/tb_trace >$(TRACE_BUILD)/plant-$*/run.log 2>&1; then \
	    echo "trace-test-planted: $* was not caught"; exit 1; fi
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TRACE_BUILD)/plant-$*/run.log \
	    || { echo "trace-test-planted: $* ended without a result line"; tail -5 $(TRACE_BUILD)/plant-$*/run.log; exit 1; }

# The 2048 x 72 memory must map to 8 DP16KD
trace-synth:
	@mkdir -p $(TRACE_BUILD)/synth
	yosys -q -l $(TRACE_BUILD)/synth/yosys.log -p "read_slang $(TRACE_RTL) --top bvm_trace; \
	    synth_ecp5 -nowidelut -top bvm_trace; tee -q -o $(TRACE_BUILD)/synth/utilization.txt stat"
	@got=$$(awk '$$2 == "DP16KD" {print $$1}' $(TRACE_BUILD)/synth/utilization.txt); \
	  echo "trace-synth: $${got:-no} DP16KD, expected 8"; test "$$got" = 8

# Time the unit alone a third above clk_core, outside CI
TRACE_OOC_FREQ ?= 67
TRACE_OOC_SEED ?= 1
TRACE_OOC := $(TRACE_BUILD)/ooc/seed-$(TRACE_OOC_SEED)

trace-ooc:
	@mkdir -p $(TRACE_OOC)
	yosys -q -l $(TRACE_OOC)/yosys.log -p "read_slang $(TRACE_RTL) --top bvm_trace; hierarchy -top bvm_trace; \
	    synth_ecp5 -nowidelut -top bvm_trace -json $(TRACE_OOC)/bvm_trace.json; \
	    tee -q -o $(TRACE_OOC)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	    --json $(TRACE_OOC)/bvm_trace.json --freq $(TRACE_OOC_FREQ) --seed $(TRACE_OOC_SEED) \
	    --report $(TRACE_OOC)/report.json -l $(TRACE_OOC)/nextpnr.log --quiet
	grep -E 'Total LUT4s|Total DFFs|(TRELLIS_COMB|DP16KD):|Max frequency for clock' $(TRACE_OOC)/nextpnr.log
