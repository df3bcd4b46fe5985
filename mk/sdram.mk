# SDRAM controller and speed bridge

BUILD ?= build
SDRAM_BUILD := $(BUILD)/sdram

SDRAM_IO_RTL := rtl/fpga/io/bvm_io_in_reg.sv rtl/fpga/io/bvm_io_out_reg.sv rtl/fpga/io/bvm_io_oe_reg.sv
SDRAM_RTL := rtl/fpga/sdram/bvm_sdram_ctrl.sv rtl/fpga/sdram/bvm_sdram_arbiter.sv \
             rtl/fpga/sdram/bvm_frame_writer.sv rtl/fpga/sdram/bvm_frame_reader.sv \
             rtl/fpga/sdram/bvm_readback_reader.sv rtl/fpga/sdram/bvm_speed_bridge.sv

# Another slot manager can be given for timing runs
SDRAM_MANAGER ?= rtl/fpga/sdram/bvm_slot_manager.sv

SDRAM_TB_DIR := tb/unit/sdram
SDRAM_TB_BIN := $(SDRAM_BUILD)/obj/Vbvm_speed_bridge

.PHONY: sdram-test sdram-lint sdram-model-test sdram-negative sdram-negative-writer sdram-negative-readback \
        sdram-negative-hold sdram-ooc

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

# Same testbench on copies with one hold rule broken each, a sed rule on the
# slot manager (m) or the arbiter (a). Each plant names a check that must fail.
SDRAM_HOLD_PLANTS := levelvalid clipfirst anyring releasenow outslot nomark restartmark attempt entrywait writerwait
SDRAM_ARBITER := rtl/fpga/sdram/bvm_sdram_arbiter.sv

SDRAM_HOLD_PLANT_levelvalid := m:s/level_valid    <= hold_valid;/level_valid    <= 1'b1;/
SDRAM_HOLD_FAILS_levelvalid := the hold shows lost and the resent level arms nothing
SDRAM_HOLD_PLANT_clipfirst := m:s/readback_index == out_index;/readback_index == out_index \&\& clip_full;/
SDRAM_HOLD_FAILS_clipfirst := held slot read back during a recording
SDRAM_HOLD_PLANT_anyring := m:s/readback_ring \&\& held \&\& readback_index == out_index;/readback_ring \&\& held;/
SDRAM_HOLD_FAILS_anyring := the other ring slots refused 9
SDRAM_HOLD_PLANT_releasenow := m:s/ \&\& !(held \&\& (hold_readback || hold_readback_accept))//
SDRAM_HOLD_FAILS_releasenow := a release waits while the held slot is read back
SDRAM_HOLD_PLANT_outslot := m:s/ \&\& out_index != 2'(r)) begin/) begin/
SDRAM_HOLD_FAILS_outslot := the out slot is never written or granted
SDRAM_HOLD_PLANT_nomark := m:s/rd_hold         <= hold_grant ? served : 2'd0;/rd_hold         <= 2'd0;/
SDRAM_HOLD_FAILS_nomark := bits 22:21 equal to the mark of each frame
SDRAM_HOLD_PLANT_restartmark := m:s/rd_restart      <= grant_restart;/rd_restart      <= grant_restart || hold_grant;/
SDRAM_HOLD_FAILS_restartmark := the same frames with the same restart flags with and without holds
SDRAM_HOLD_PLANT_attempt := m:s/rb_attempt <= readback_ring ? 8'd0 : attempt;/rb_attempt <= attempt;/
SDRAM_HOLD_FAILS_attempt := held slot read back during a recording
SDRAM_HOLD_PLANT_entrywait := m:s/wire readback_held = readback_busy || readback_accept;/wire readback_held = readback_busy || readback_accept || hold_readback;/; s/wire entry_start   = entry_waiting \&\& !readback_busy/wire entry_start   = entry_waiting \&\& !readback_busy \&\& !hold_readback/
SDRAM_HOLD_FAILS_entrywait := starts its attempt as fast as a plain entry
SDRAM_HOLD_PLANT_writerwait := a:s/(refresh_pending || write_valid || read_valid || !readback_valid)/(refresh_pending || !readback_valid)/
SDRAM_HOLD_FAILS_writerwait := writer granted within one transfer and one refresh beside a held read-back
SDRAM_HOLD_ARGS_writerwait := --hold-bandwidth --frames=7

sdram-negative-hold:
	@rm -f $(SDRAM_BUILD)/hold-plant-*/result
	-@$(MAKE) --no-print-directory -k $(addprefix sdram-hold-plant-,$(SDRAM_HOLD_PLANTS))
	@caught=$$(cat $(addsuffix /result,$(addprefix $(SDRAM_BUILD)/hold-plant-,$(SDRAM_HOLD_PLANTS))) 2>/dev/null \
	    | grep -c '^caught$$'); \
	echo "sdram-negative-hold: $$caught of $(words $(SDRAM_HOLD_PLANTS)) plants caught"; \
	test $$caught -eq $(words $(SDRAM_HOLD_PLANTS))

# The plant and its check travel in the environment, because they hold quotes and spaces
sdram-hold-plant-%: export SDRAM_HOLD_PLANT = $(SDRAM_HOLD_PLANT_$*)
sdram-hold-plant-%: export SDRAM_HOLD_FAILS = $(SDRAM_HOLD_FAILS_$*)
sdram-hold-plant-%: $(SDRAM_TB_DEPS)
	@dir=$(SDRAM_BUILD)/hold-plant-$*; rm -f $$dir/result; mkdir -p $$dir; \
	test -n "$$SDRAM_HOLD_PLANT" || { echo "sdram-negative-hold: no plant named $*"; exit 1; }; \
	kind=$${SDRAM_HOLD_PLANT%%:*}; body=$${SDRAM_HOLD_PLANT#*:}; \
	case $$kind in \
	  m) original=$(SDRAM_MANAGER) ;; \
	  a) original=$(SDRAM_ARBITER) ;; \
	  *) echo "sdram-negative-hold: $* has no kind"; exit 1 ;; \
	esac; \
	copy=$$dir/$$(basename $$original); sed -e "$$body" $$original > $$copy; \
	if cmp -s $$original $$copy; then echo "sdram-negative-hold: $* matched no line of $$original"; exit 1; fi; \
	echo "sdram-negative-hold: $* ($$body)"; \
	$(subst $(SDRAM_MANAGER) ,,$(SDRAM_VERILATOR_BASE)) $$(echo "$(SDRAM_MANAGER) $(SDRAM_RTL)" | sed "s|$$original|$$copy|") \
	    --Mdir $$dir/obj > $$dir/verilator.log 2>&1 || { tail -20 $$dir/verilator.log; exit 1; }; \
	if $$dir/obj/Vbvm_speed_bridge $(or $(SDRAM_HOLD_ARGS_$*),--hold-only --seed=9) > $$dir/run.log 2>&1; then \
	  echo "  $* was not caught, the run passed"; exit 1; fi; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log || { echo "  $* ended without a result line"; exit 1; }; \
	if grep -F "FAIL  " $$dir/run.log | grep -qF "$$SDRAM_HOLD_FAILS"; then \
	  echo "  fails as required: $$(grep -F "FAIL  " $$dir/run.log | grep -F "$$SDRAM_HOLD_FAILS" | head -1 | sed 's/^ *FAIL  //')"; \
	  echo "  $$(tail -1 $$dir/run.log)"; echo caught > $$dir/result; \
	else echo "  the check \"$$SDRAM_HOLD_FAILS\" did not fail"; grep -F "FAIL  " $$dir/run.log | head -5; exit 1; fi

sdram-test: sdram-lint sdram-model-test $(SDRAM_TB_BIN) sdram-negative sdram-negative-writer sdram-negative-readback \
            sdram-negative-hold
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
