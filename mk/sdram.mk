# SDRAM controller and speed bridge

BUILD ?= build
SDRAM_BUILD := $(BUILD)/sdram

SDRAM_IO_RTL := rtl/fpga/io/bvm_io_in_reg.sv rtl/fpga/io/bvm_io_out_reg.sv rtl/fpga/io/bvm_io_oe_reg.sv \
                rtl/wrap/fpga/bvm_sync.sv
SDRAM_RTL := rtl/fpga/sdram/bvm_sdram_ctrl.sv rtl/fpga/sdram/bvm_sdram_arbiter.sv \
             rtl/fpga/sdram/bvm_frame_writer.sv rtl/fpga/sdram/bvm_frame_reader.sv \
             rtl/fpga/sdram/bvm_readback_reader.sv rtl/fpga/sdram/bvm_memtest.sv \
             rtl/fpga/sdram/bvm_speed_bridge.sv

# Another slot manager can be given for timing runs
SDRAM_MANAGER ?= rtl/fpga/sdram/bvm_slot_manager.sv

SDRAM_TB_DIR := tb/unit/sdram
SDRAM_TB_BIN := $(SDRAM_BUILD)/obj/Vbvm_speed_bridge

.PHONY: sdram-test sdram-lint sdram-model-test sdram-negative sdram-negative-writer sdram-negative-readback \
        sdram-negative-hold sdram-negative-memtest sdram-test-full-array sdram-ooc

sdram-lint:
	@test -f $(SDRAM_MANAGER) || { echo "sdram-lint: no slot manager source ($(SDRAM_MANAGER))"; exit 1; }
	@echo "sdram-lint: verilator -Wall"
	verilator --lint-only -Wall rtl/fpga/sdram/lint.vlt $(SDRAM_IO_RTL) $(SDRAM_MANAGER) $(SDRAM_RTL) \
	    --top-module bvm_speed_bridge

SDRAM_VERILATOR_BASE = verilator --cc --exe --build -j 4 -Wall -Wno-fatal --top-module bvm_speed_bridge \
    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/bfm" rtl/fpga/sdram/lint.vlt $(SDRAM_TB_DIR)/public.vlt \
    $(SDRAM_IO_RTL) $(SDRAM_MANAGER) $(CURDIR)/$(SDRAM_TB_DIR)/tb_sdram.cpp
SDRAM_VERILATOR = $(SDRAM_VERILATOR_BASE) $(SDRAM_RTL)
SDRAM_TB_DEPS := $(SDRAM_IO_RTL) $(SDRAM_RTL) $(SDRAM_MANAGER) $(SDRAM_TB_DIR)/tb_sdram.cpp \
                 $(SDRAM_TB_DIR)/public.vlt tb/bfm/sdram.h rtl/fpga/sdram/lint.vlt

$(SDRAM_TB_BIN): $(SDRAM_TB_DEPS)
	@test -f $(SDRAM_MANAGER) || { echo "sdram-test: no slot manager source ($(SDRAM_MANAGER))"; exit 1; }
	@echo "sdram-test: building the testbench"
	@mkdir -p $(SDRAM_BUILD)
	$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/obj > $(SDRAM_BUILD)/verilator.log 2>&1 \
	    || { tail -40 $(SDRAM_BUILD)/verilator.log; exit 1; }

# Same testbench on a controller that takes read data one edge late and refreshes too rarely
$(SDRAM_BUILD)/obj_bad/Vbvm_speed_bridge: $(SDRAM_TB_DEPS)
	@echo "sdram-test: building the planted-fault testbench"
	@mkdir -p $(SDRAM_BUILD)
	$(SDRAM_VERILATOR) -GCAPTURE_EDGE=5 -GREFRESH_CYCLES=1100 --Mdir $(SDRAM_BUILD)/obj_bad \
	    > $(SDRAM_BUILD)/verilator_bad.log 2>&1 || { tail -40 $(SDRAM_BUILD)/verilator_bad.log; exit 1; }

$(SDRAM_BUILD)/sdram_model_test: $(SDRAM_TB_DIR)/sdram_model_test.cpp tb/bfm/sdram.h
	@mkdir -p $(SDRAM_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/bfm $< -o $@

sdram-model-test: $(SDRAM_BUILD)/sdram_model_test
	@echo "sdram-test: SDRAM model checks"
	$(SDRAM_BUILD)/sdram_model_test

sdram-negative: $(SDRAM_BUILD)/obj_bad/Vbvm_speed_bridge
	@echo "sdram-test: planted faults, the run must fail"
	@if $(SDRAM_BUILD)/obj_bad/Vbvm_speed_bridge > $(SDRAM_BUILD)/negative.log 2>&1; then \
	    echo "sdram-negative: the planted faults were not caught"; exit 1; fi
	@grep -E "FAIL|passed" $(SDRAM_BUILD)/negative.log
	@grep -q "FAIL  every word and tag matches" $(SDRAM_BUILD)/negative.log \
	    && grep -q "FAIL  at least 128 refreshes" $(SDRAM_BUILD)/negative.log \
	    && grep -q "FAIL  no SDRAM timing violations" $(SDRAM_BUILD)/negative.log \
	    || { echo "sdram-negative: an expected check did not fail"; exit 1; }
	@echo "sdram-negative: planted faults caught"

# Same testbench on a writer that reports no frame lost while it holds no slot,
# made by clearing its wr_abort pulses when idle, skipping and refused
SDRAM_WRITER := rtl/fpga/sdram/bvm_frame_writer.sv
SDRAM_WRITER_BAD := $(SDRAM_BUILD)/writer_bad/bvm_frame_writer.sv
SDRAM_WRITER_BAD_RULE := -e '/^ {16}(IDLE|SKIP): begin/,/^ {16}end$$/ s/(wr_abort +<= 1)(.)b1;/\1\2b0;/' \
                         -e '/Report a refused frame/,/wr_abort/ s/(wr_abort +<= 1)(.)b1;/\1\2b0;/'

$(SDRAM_BUILD)/obj_writer_bad/Vbvm_speed_bridge: $(SDRAM_TB_DEPS)
	@echo "sdram-test: building the testbench on a writer that ignores a lost frame"
	@mkdir -p $(dir $(SDRAM_WRITER_BAD))
	sed -E $(SDRAM_WRITER_BAD_RULE) $(SDRAM_WRITER) > $(SDRAM_WRITER_BAD)
	@if cmp -s $(SDRAM_WRITER) $(SDRAM_WRITER_BAD); then echo "sdram-negative-writer: rule did not apply"; exit 1; fi
	$(SDRAM_VERILATOR_BASE) $(filter-out $(SDRAM_WRITER),$(SDRAM_RTL)) $(SDRAM_WRITER_BAD) \
	    --Mdir $(SDRAM_BUILD)/obj_writer_bad > $(SDRAM_BUILD)/verilator_writer_bad.log 2>&1 \
	    || { tail -40 $(SDRAM_BUILD)/verilator_writer_bad.log; exit 1; }

sdram-negative-writer: $(SDRAM_BUILD)/obj_writer_bad/Vbvm_speed_bridge
	@echo "sdram-test: writer that ignores a lost frame, the run must fail"
	@if $(SDRAM_BUILD)/obj_writer_bad/Vbvm_speed_bridge --clip > $(SDRAM_BUILD)/negative_writer.log 2>&1; then \
	    echo "sdram-negative-writer: the ignored loss was not caught"; exit 1; fi
	@grep -E "FAIL|passed" $(SDRAM_BUILD)/negative_writer.log
	@grep -q "FAIL  the start after a refused frame cut by a tag-8 word is stored" $(SDRAM_BUILD)/negative_writer.log \
	    && grep -q "FAIL  video loss between two recorded frames restarts the clip" $(SDRAM_BUILD)/negative_writer.log \
	    && grep -q "FAIL  clip never reported complete with a gap" $(SDRAM_BUILD)/negative_writer.log \
	    || { echo "sdram-negative-writer: an expected check did not fail"; exit 1; }
	@echo "sdram-negative-writer: ignored loss caught"

# Same testbench on a read-back reader that sends the words ahead of the offset
# within its first burst and asks for bursts beyond the FIFO's room
SDRAM_READBACK := rtl/fpga/sdram/bvm_readback_reader.sv
SDRAM_READBACK_BAD := $(SDRAM_BUILD)/readback_bad/bvm_readback_reader.sv
SDRAM_READBACK_BAD_RULE := -e "s/skip_zero( +)<= \(offset\[5:0\] == 6'd0\);/skip_zero\1<= 1'b1;/" \
                           -e "s/12'd1024 - 12'd64 - 12'd8/12'd1024 + 12'd64/"

$(SDRAM_BUILD)/obj_readback_bad/Vbvm_speed_bridge: $(SDRAM_TB_DEPS)
	@echo "sdram-test: building the testbench on a read-back reader with two planted faults"
	@mkdir -p $(dir $(SDRAM_READBACK_BAD))
	sed -E $(SDRAM_READBACK_BAD_RULE) $(SDRAM_READBACK) > $(SDRAM_READBACK_BAD)
	@test $$(diff $(SDRAM_READBACK) $(SDRAM_READBACK_BAD) | grep -c '^>') = 2 \
	    || { echo "sdram-negative-readback: a rule did not apply"; exit 1; }
	$(SDRAM_VERILATOR_BASE) $(filter-out $(SDRAM_READBACK),$(SDRAM_RTL)) $(SDRAM_READBACK_BAD) \
	    --Mdir $(SDRAM_BUILD)/obj_readback_bad > $(SDRAM_BUILD)/verilator_readback_bad.log 2>&1 \
	    || { tail -40 $(SDRAM_BUILD)/verilator_readback_bad.log; exit 1; }

sdram-negative-readback: $(SDRAM_BUILD)/obj_readback_bad/Vbvm_speed_bridge
	@echo "sdram-test: read-back reader with planted faults, the run must fail"
	@if $(SDRAM_BUILD)/obj_readback_bad/Vbvm_speed_bridge --readback-only > $(SDRAM_BUILD)/negative_readback.log 2>&1; then \
	    echo "sdram-negative-readback: the planted faults were not caught"; exit 1; fi
	@grep -E "FAIL|passed" $(SDRAM_BUILD)/negative_readback.log | head -12
	@grep -q "FAIL  offset 1, count 1" $(SDRAM_BUILD)/negative_readback.log \
	    && grep -q "FAIL  no word offered to a full FIFO" $(SDRAM_BUILD)/negative_readback.log \
	    || { echo "sdram-negative-readback: an expected check did not fail"; exit 1; }
	@echo "sdram-negative-readback: planted faults caught"

# Same testbench on copies with one rule broken each, a sed rule on the slot
# manager (m), the arbiter (a), the controller (c), the memory test engine (e)
# or the bridge (b). Each plant names a check that must fail.
SDRAM_HOLD_PLANTS := levelvalid clipfirst anyring releasenow outslot nomark restartmark attempt entrywait writerwait
SDRAM_ARBITER := rtl/fpga/sdram/bvm_sdram_arbiter.sv
SDRAM_CTRL := rtl/fpga/sdram/bvm_sdram_ctrl.sv
SDRAM_ENGINE := rtl/fpga/sdram/bvm_memtest.sv
SDRAM_BRIDGE := rtl/fpga/sdram/bvm_speed_bridge.sv

SDRAM_PLANT_levelvalid := m:s/level_valid    <= hold_valid;/level_valid    <= 1'b1;/
SDRAM_PLANT_FAILS_levelvalid := the hold shows lost and the resent level arms nothing
SDRAM_PLANT_clipfirst := m:s/readback_index == out_index;/readback_index == out_index \&\& clip_full;/
SDRAM_PLANT_FAILS_clipfirst := held slot read back during a recording
SDRAM_PLANT_anyring := m:s/readback_ring \&\& held \&\& readback_index == out_index;/readback_ring \&\& held;/
SDRAM_PLANT_FAILS_anyring := the other ring slots refused 9
SDRAM_PLANT_releasenow := m:s/ \&\& !(held \&\& (hold_readback || hold_readback_accept))//
SDRAM_PLANT_FAILS_releasenow := a release waits while the held slot is read back
SDRAM_PLANT_outslot := m:s/ \&\& out_index != 2'(r)) begin/) begin/
SDRAM_PLANT_FAILS_outslot := the out slot is never written or granted
SDRAM_PLANT_nomark := m:s/rd_hold         <= hold_grant ? served : 2'd0;/rd_hold         <= 2'd0;/
SDRAM_PLANT_FAILS_nomark := bits 22:21 equal to the mark of each frame
SDRAM_PLANT_restartmark := m:s/rd_restart      <= grant_restart;/rd_restart      <= grant_restart || hold_grant;/
SDRAM_PLANT_FAILS_restartmark := the same frames with the same restart flags with and without holds
SDRAM_PLANT_attempt := m:s/rb_attempt <= readback_ring ? 8'd0 : attempt;/rb_attempt <= attempt;/
SDRAM_PLANT_FAILS_attempt := held slot read back during a recording
SDRAM_PLANT_entrywait := m:s/wire readback_held = readback_busy || readback_accept;/wire readback_held = readback_busy || readback_accept || hold_readback;/; s/wire entry_start   = entry_waiting \&\& !readback_busy/wire entry_start   = entry_waiting \&\& !readback_busy \&\& !hold_readback/
SDRAM_PLANT_FAILS_entrywait := starts its attempt as fast as a plain entry
SDRAM_PLANT_writerwait := a:s/(refresh_pending || write_valid || read_valid || !readback_valid)/(refresh_pending || !readback_valid)/
SDRAM_PLANT_FAILS_writerwait := writer granted within one transfer and one refresh beside a held read-back
SDRAM_PLANT_ARGS_writerwait := --hold-bandwidth --frames=7

# Memory test, self-refresh and pin clock step plants
SDRAM_MEMTEST_PLANTS := noreload stepearly txsr nowait readbackwait markheld clipkept lanes refresh

SDRAM_PLANT_noreload := e:/S_WAIT: begin/,/end$$/ { s/reload_start <= 1'b1;/reload_start <= 1'b0;/; s/state        <= S_RELOAD;/state        <= S_NEXT;/ }
SDRAM_PLANT_FAILS_noreload := with a stray CL 2 mode register the later passing steps still pass
SDRAM_PLANT_ARGS_noreload := --pin-steps
SDRAM_PLANT_stepearly := c:s/localparam int SLEEP_HOLD = 12;/localparam int SLEEP_HOLD = 0;/
SDRAM_PLANT_FAILS_stepearly := five steps in idle, each in self-refresh
SDRAM_PLANT_ARGS_stepearly := --pin-steps
SDRAM_PLANT_txsr := c:s/localparam int T_XSR = 10;/localparam int T_XSR = 4;/
SDRAM_PLANT_FAILS_txsr := no SDRAM timing violation but the planted step
SDRAM_PLANT_ARGS_txsr := --pin-steps
SDRAM_PLANT_nowait := b:s/memtest_ready <= store_memtest \&\& store_quiet;/memtest_ready <= store_memtest;/
SDRAM_PLANT_FAILS_nowait := mid-write: no engine command before the last end
SDRAM_PLANT_ARGS_nowait := --memtest-entry
SDRAM_PLANT_readbackwait := b:s/!hold_status\[28\] \&\& //
SDRAM_PLANT_FAILS_readbackwait := held read-back: no engine command before the last end
SDRAM_PLANT_ARGS_readbackwait := --memtest-entry
SDRAM_PLANT_markheld := m:s/wire mark_release = mark_dropped || memtest_entry;/wire mark_release = 1'b0;/
SDRAM_PLANT_FAILS_markheld := marked grant: the marked read that ends after entry releases its slot
SDRAM_PLANT_ARGS_markheld := --memtest-entry
SDRAM_PLANT_clipkept := m:/wire clip_cleared/ s/ || memtest_entry;/;/
SDRAM_PLANT_FAILS_clipkept := clip replay: the clip is no longer valid
SDRAM_PLANT_ARGS_clipkept := --memtest-entry
SDRAM_PLANT_lanes := e:s/dq_lanes <= dq_lanes | fail_diff;/dq_lanes <= fail_diff;/
SDRAM_PLANT_FAILS_lanes := DQ 0 shorted to 1 found and named by MEMTEST_DQ_LANES
SDRAM_PLANT_ARGS_lanes := --memtest
SDRAM_PLANT_refresh := a:s/wire engine_outranked = refresh_pending || /wire engine_outranked = /; s/req_engine <= !(refresh_pending || /req_engine <= engine_valid || !(refresh_pending || /; s/if (refresh_pending) begin/if (refresh_pending \&\& !engine_valid) begin/
SDRAM_PLANT_FAILS_refresh := refresh intervals hold through every run
SDRAM_PLANT_ARGS_refresh := --memtest

# Build and run every plant of a list, and count those caught
define sdram_plants
	@rm -f $(addsuffix /result,$(addprefix $(SDRAM_BUILD)/plant-,$(1)))
	-@$(MAKE) --no-print-directory -k $(addprefix sdram-plant-,$(1))
	@caught=$$(cat $(addsuffix /result,$(addprefix $(SDRAM_BUILD)/plant-,$(1))) 2>/dev/null | grep -c '^caught$$'); \
	echo "$@: $$caught of $(words $(1)) plants caught"; \
	test $$caught -eq $(words $(1))
endef

sdram-negative-hold:
	$(call sdram_plants,$(SDRAM_HOLD_PLANTS))

sdram-negative-memtest:
	$(call sdram_plants,$(SDRAM_MEMTEST_PLANTS))

# The plant and its check travel in the environment, because they hold quotes and spaces
sdram-plant-%: export SDRAM_PLANT = $(SDRAM_PLANT_$*)
sdram-plant-%: export SDRAM_PLANT_FAILS = $(SDRAM_PLANT_FAILS_$*)
sdram-plant-%: $(SDRAM_TB_DEPS)
	@dir=$(SDRAM_BUILD)/plant-$*; rm -f $$dir/result; mkdir -p $$dir; \
	test -n "$$SDRAM_PLANT" || { echo "sdram-plant: no plant named $*"; exit 1; }; \
	kind=$${SDRAM_PLANT%%:*}; body=$${SDRAM_PLANT#*:}; \
	case $$kind in \
	  m) original=$(SDRAM_MANAGER) ;; \
	  a) original=$(SDRAM_ARBITER) ;; \
	  c) original=$(SDRAM_CTRL) ;; \
	  e) original=$(SDRAM_ENGINE) ;; \
	  b) original=$(SDRAM_BRIDGE) ;; \
	  *) echo "sdram-plant: $* has no kind"; exit 1 ;; \
	esac; \
	copy=$$dir/$$(basename $$original); sed -e "$$body" $$original > $$copy; \
	if cmp -s $$original $$copy; then echo "sdram-plant: $* matched no line of $$original"; exit 1; fi; \
	echo "sdram-plant: $* ($$body)"; \
	$(subst $(SDRAM_MANAGER) ,,$(SDRAM_VERILATOR_BASE)) $$(echo "$(SDRAM_MANAGER) $(SDRAM_RTL)" | sed "s|$$original|$$copy|") \
	    --Mdir $$dir/obj > $$dir/verilator.log 2>&1 || { tail -20 $$dir/verilator.log; exit 1; }; \
	if $$dir/obj/Vbvm_speed_bridge $(or $(SDRAM_PLANT_ARGS_$*),--hold-only --seed=9) > $$dir/run.log 2>&1; then \
	  echo "  $* was not caught, the run passed"; exit 1; fi; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log || { echo "  $* ended without a result line"; exit 1; }; \
	if grep -F "FAIL  " $$dir/run.log | grep -qF "$$SDRAM_PLANT_FAILS"; then \
	  echo "  fails as required: $$(grep -F "FAIL  " $$dir/run.log | grep -F "$$SDRAM_PLANT_FAILS" | head -1 | sed 's/^ *FAIL  //')"; \
	  echo "  $$(tail -1 $$dir/run.log)"; echo caught > $$dir/result; \
	else echo "  the check \"$$SDRAM_PLANT_FAILS\" did not fail"; grep -F "FAIL  " $$dir/run.log | head -5; exit 1; fi

sdram-test: sdram-lint sdram-model-test $(SDRAM_TB_BIN) sdram-negative sdram-negative-writer sdram-negative-readback \
            sdram-negative-hold sdram-negative-memtest
	@echo "sdram-test: running 288x241 frames, whose last burst is partial"
	$(SDRAM_TB_BIN) --width=288 --height=241 --seed=3
	@echo "sdram-test: running 240x240 frames, a clip with a video loss, mid-traffic resets, the clip read-back and the 1080p bandwidth case"
	$(SDRAM_TB_BIN) --clip --readback --bandwidth --frames=4
	@echo "sdram-test: running 240x240 frames, the clip and the read-back cases with every flop and input starting at a random value"
	$(SDRAM_TB_BIN) --clip --readback --seed=5 +verilator+rand+reset+2 +verilator+seed+5
	@echo "sdram-test: running continuous mode at the 1080p line rate with a read-back beside it"
	$(SDRAM_TB_BIN) --readback-bandwidth --frames=4
	@echo "sdram-test: running 240x240 frames with held frames, their read-backs, resets and mode changes"
	$(SDRAM_TB_BIN) --hold-only --seed=9
	@echo "sdram-test: running the held-frame cases with every flop and input starting at a random value"
	$(SDRAM_TB_BIN) --hold-only --seed=10 +verilator+rand+reset+2 +verilator+seed+10
	@echo "sdram-test: running continuous mode at the 1080p line rate with the held frame read back beside it"
	$(SDRAM_TB_BIN) --hold-bandwidth --frames=7
	@echo "sdram-test: running the memory test against every planted fault, over a short range"
	$(SDRAM_TB_BIN) --memtest
	@echo "sdram-test: running the memory test mode entered beside frame store traffic, and the pin clock steps"
	$(SDRAM_TB_BIN) --memtest-entry --pin-steps
	@echo "sdram-test: running the same with every flop and input starting at a random value"
	$(SDRAM_TB_BIN) --memtest-entry --pin-steps --seed=11 +verilator+rand+reset+2 +verilator+seed+11

# The whole 64 MB array, outside CI
sdram-test-full-array: $(SDRAM_TB_BIN)
	@echo "sdram-test-full-array: every test over all 16,777,216 words"
	{ $(SDRAM_TB_BIN) --full-array; echo $$? > $(SDRAM_BUILD)/full-array.rc; } | tee $(SDRAM_BUILD)/full-array.log; \
	exit $$(cat $(SDRAM_BUILD)/full-array.rc)

# Out-of-context timing of the controller and bridge. The pin registers are
# built as fabric flops here (SYNTHESIS undefined), because I/O cell flops
# cannot be packed without I/O buffers.
SDRAM_OOC ?= $(SDRAM_BUILD)/ooc
SDRAM_OOC_MHZ ?= 177
SDRAM_OOC_SEED ?= 1

sdram-ooc:
	@test -f $(SDRAM_MANAGER) || { echo "sdram-ooc: no slot manager source ($(SDRAM_MANAGER))"; exit 1; }
	@mkdir -p $(SDRAM_OOC)
	@echo "sdram-ooc: synthesizing bvm_speed_bridge"
	yosys -q -l $(SDRAM_OOC)/yosys.log -p "read_slang -U SYNTHESIS --top bvm_speed_bridge \
	    $(SDRAM_IO_RTL) $(SDRAM_MANAGER) $(SDRAM_RTL); hierarchy -top bvm_speed_bridge; \
	    synth_ecp5 -nowidelut -top bvm_speed_bridge -json $(SDRAM_OOC)/bvm_speed_bridge.json; \
	    tee -o $(SDRAM_OOC)/utilization.txt stat"
	@echo "sdram-ooc: placing and routing at $(SDRAM_OOC_MHZ) MHz, seed $(SDRAM_OOC_SEED)"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json $(SDRAM_OOC)/bvm_speed_bridge.json --freq $(SDRAM_OOC_MHZ) \
	    --placer static --seed $(SDRAM_OOC_SEED) \
	    --report $(SDRAM_OOC)/report.json --detailed-timing-report \
	    --log $(SDRAM_OOC)/pnr.log --quiet
	@grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" $(SDRAM_OOC)/pnr.log | tail -6
