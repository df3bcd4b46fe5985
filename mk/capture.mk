# Video capture and clock monitor

BUILD ?= build
CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_VERILATOR ?= verilator

CAPTURE_RTL := rtl/fpga/capture/bvm_trs_match.sv rtl/fpga/capture/bvm_capture.sv rtl/fpga/capture/bvm_video_monitor.sv
CAPTURE_RESET_SYNC := $(firstword $(wildcard rtl/lib/bvm_reset_sync.sv rtl/wrap/fpga/bvm_reset_sync.sv) \
	tb/unit/capture/standin/bvm_reset_sync.sv)
CAPTURE_LIB := rtl/fpga/io/bvm_io_in_reg.sv rtl/wrap/fpga/bvm_sync.sv $(CAPTURE_RESET_SYNC)
CAPTURE_TB_SV := tb/unit/capture/tb_capture.sv
CAPTURE_TB_CPP := tb/unit/capture/tb_capture.cpp
CAPTURE_SIM := $(CAPTURE_BUILD)/sim/Vtb_capture
CAPTURE_MUTATIONS := data tag cause rate counts notice

.PHONY: capture-lint capture-test capture-selftest capture-full capture-ooc

capture-lint:
	@echo "capture-lint: $(CAPTURE_RTL) with $(CAPTURE_RESET_SYNC)"
	$(CAPTURE_VERILATOR) --lint-only -Wall --top-module tb_capture $(CAPTURE_LIB) $(CAPTURE_RTL) $(CAPTURE_TB_SV)

$(CAPTURE_SIM): $(CAPTURE_RTL) $(CAPTURE_LIB) $(CAPTURE_TB_SV) $(CAPTURE_TB_CPP) tb/bfm/bt1120_rx.h
	@mkdir -p $(CAPTURE_BUILD)/sim
	$(CAPTURE_VERILATOR) --cc --exe --build -j 4 -O2 --top-module tb_capture \
		--Mdir $(CAPTURE_BUILD)/sim -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/bfm" \
		$(CAPTURE_LIB) $(CAPTURE_RTL) $(CAPTURE_TB_SV) $(CURDIR)/$(CAPTURE_TB_CPP) >$(CAPTURE_BUILD)/sim.log \
		|| { tail -30 $(CAPTURE_BUILD)/sim.log; exit 1; }

capture-test: capture-lint $(CAPTURE_SIM) capture-selftest
	$(CAPTURE_SIM)

# Run three 1920 x 1080 source frames, outside CI
capture-full: $(CAPTURE_SIM)
	$(CAPTURE_SIM) +full

# Plant one fault per run, and fail unless the testbench fails
capture-selftest: $(CAPTURE_SIM)
	@for mutation in $(CAPTURE_MUTATIONS); do \
		frames=12; [ $$mutation = rate ] && frames=3; \
		case $$mutation in counts|notice) frames=53;; esac; \
		log=$(CAPTURE_BUILD)/mutate_$$mutation.log; \
		if $(CAPTURE_SIM) +mutate=$$mutation +frames=$$frames >$$log; then \
			echo "capture-selftest: +mutate=$$mutation not caught"; exit 1; \
		fi; \
		echo "capture-selftest: +mutate=$$mutation caught, $$(tail -1 $$log)"; \
		grep -m1 FAIL $$log; \
	done

# Out-of-context place and route of the capture unit alone. SYNTHESIS is undefined so
# that the pin registers become fabric flops, because there are no I/O cells out of context.
CAPTURE_SEED ?= 1
CAPTURE_FREQ ?= 198
CAPTURE_OOC_SOURCES := flow/ecp5_prims.sv rtl/fpga/io/bvm_io_in_reg.sv rtl/wrap/fpga/bvm_sync.sv \
	rtl/fpga/capture/bvm_trs_match.sv rtl/fpga/capture/bvm_capture.sv

capture-ooc: $(CAPTURE_OOC_SOURCES)
	@mkdir -p $(CAPTURE_BUILD)/ooc
	yosys -q -l $(CAPTURE_BUILD)/ooc/yosys.log -p "read_slang -U SYNTHESIS $(CAPTURE_OOC_SOURCES) --top bvm_capture; \
		synth_ecp5 -nowidelut -top bvm_capture -json $(CAPTURE_BUILD)/ooc/bvm_capture.json; \
		tee -o $(CAPTURE_BUILD)/ooc/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(CAPTURE_SEED) \
		--freq $(CAPTURE_FREQ) --json $(CAPTURE_BUILD)/ooc/bvm_capture.json \
		--report $(CAPTURE_BUILD)/ooc/report.json -l $(CAPTURE_BUILD)/ooc/nextpnr.log
	grep -E "Max frequency|Total (LUT4|DFF)s" $(CAPTURE_BUILD)/ooc/nextpnr.log | tail -3
