# Frame-store protocol model and slot manager test

BUILD ?= build
PROTO_BUILD := $(BUILD)/proto
MODEL_TIMEOUT ?= 300
MODEL_JOBS ?= 4

.PHONY: model slot-test

model:
	MODEL_TIMEOUT=$(MODEL_TIMEOUT) MODEL_JOBS=$(MODEL_JOBS) model/proto/check.sh model/proto $(PROTO_BUILD)/model

SLOT_TB_DIR := tb/unit/slot_manager
SLOT_RTL := rtl/fpga/sdram/bvm_slot_manager.sv
SLOT_TB_SRC := $(SLOT_TB_DIR)/tb_slot_manager.cpp $(SLOT_TB_DIR)/reference.h
SLOT_BIN := $(PROTO_BUILD)/slot_test/Vbvm_slot_manager

SLOT_VERILATOR = verilator --cc --exe --build -j 4 -Wall --top-module bvm_slot_manager \
    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/$(SLOT_TB_DIR)"

$(SLOT_BIN): $(SLOT_RTL) $(SLOT_TB_SRC)
	@echo "slot-test: building the testbench"
	@mkdir -p $(PROTO_BUILD)/slot_test
	$(SLOT_VERILATOR) --Mdir $(PROTO_BUILD)/slot_test $(SLOT_RTL) $(CURDIR)/$(SLOT_TB_DIR)/tb_slot_manager.cpp \
	    > $(PROTO_BUILD)/slot_test/verilator.log 2>&1 || { tail -40 $(PROTO_BUILD)/slot_test/verilator.log; exit 1; }

slot-test: $(SLOT_BIN) slot-4state
	@echo "slot-test: running"
	$(SLOT_BIN)

# Each mutant breaks one rule of the manager, and the testbench must catch it
# from its own checks with the reference comparison turned off. A mutant counts
# as caught only by a test that passes on the design as written.
SLOT_MUTANTS := ring-ignores-reader new-attempt-overruns-reader lost-frame-kept stale-read-advances \
                attempt-cleared-by-sdram-reset skip-keeps-chain read-abort-keeps-chain \
                readback-granted-while-recording record-entry-takes-frames readback-kept-by-sdram-reset \
                readback-range-before-slot readback-dropped-by-mode-change \
                hold-served-in-flight hold-served-cleared-by-sdram-reset hold-abort-not-armed-again \
                hold-release-ignores-readback hold-readback-sets-bit-7 hold-readback-delays-record-entry \
                hold-writer-takes-out-slot hold-end-serves-late hold-clip-grant-marked \
                hold-release-resets-out-slot hold-readback-of-spare-granted hold-keeps-out-index \
                hold-ring-stops-while-held hold-writer-never-takes-23
SLOT_MUTANT_RULE_ring-ignores-reader := s/if \(!\(reader_busy && reader_slot == RING_BASE \+ 5'\(r\)\)/if (1'b1/
SLOT_MUTANT_RULE_new-attempt-overruns-reader := s/ && !\(clip_zero && reader_busy && reader_on_clip\)$$//
SLOT_MUTANT_RULE_lost-frame-kept := s/: recording_n;/: 1'b0;/
SLOT_MUTANT_RULE_stale-read-advances := s/rd_done && !rd_abort && read_counts && !rewind;/rd_done \&\& !rd_abort \&\& reader_busy \&\& reader_on_clip;/
SLOT_MUTANT_RULE_attempt-cleared-by-sdram-reset := s/posedge rst_board\)/posedge rst_board or posedge rst)/; s/if \(rst_board\) begin/if (rst_board || rst) begin/
SLOT_MUTANT_RULE_skip-keeps-chain := s/!mode_change && !ring_stored && !writer_cut/!mode_change \&\& !writer_cut/
SLOT_MUTANT_RULE_read-abort-keeps-chain := s/!rewind && !\(reader_busy && rd_abort\) && /!rewind \&\& /
SLOT_MUTANT_RULE_readback-granted-while-recording := s/readback_pending && clip_full && /readback_pending \&\& (clip_full || in_record) \&\& /
SLOT_MUTANT_RULE_record-entry-takes-frames := s/^( +)&& !entry_waiting;/\1;/
SLOT_MUTANT_RULE_readback-kept-by-sdram-reset := s/^ {12}readback_busy +<= 1.b0;//
SLOT_MUTANT_RULE_readback-range-before-slot := s/readback_slot_beyond( +)\? READBACK_SLOT_BEYOND/readback_range_beyond\1? SWAP/; s/readback_range_beyond( +)\? READBACK_RANGE_BEYOND/readback_slot_beyond\1? READBACK_SLOT_BEYOND/; s/\? SWAP/? READBACK_RANGE_BEYOND/
SLOT_MUTANT_RULE_readback-dropped-by-mode-change := s/readback_kept   = readback_busy && !rb_done/readback_kept   = readback_busy \&\& !mode_change \&\& !rb_done/
SLOT_MUTANT_RULE_hold-served-in-flight := s/\(in_flight \? mark_end$$/(in_flight ? 1'b1/
SLOT_MUTANT_RULE_hold-served-cleared-by-sdram-reset := s/served_held     <= served;/served_held     <= rst ? 2'd0 : served;/
SLOT_MUTANT_RULE_hold-abort-not-armed-again := s/\(armed \|\| mark_again\)/(armed)/
SLOT_MUTANT_RULE_hold-release-ignores-readback := s/!\(held && \(hold_readback \|\| hold_readback_accept\)\)/1'b1/
SLOT_MUTANT_RULE_hold-readback-sets-bit-7 := s/attempt, readback_busy, protocol_error/attempt, readback_busy || hold_readback, protocol_error/
SLOT_MUTANT_RULE_hold-readback-delays-record-entry := s/readback_held = readback_busy \|\| readback_accept;/readback_held = readback_busy || readback_accept || hold_readback || hold_readback_accept;/; s/entry_start   = entry_waiting && !readback_busy/entry_start   = entry_waiting \&\& !readback_busy \&\& !hold_readback/; s/: entry_waiting && readback_busy;/: entry_waiting \&\& (readback_busy || hold_readback);/
SLOT_MUTANT_RULE_hold-writer-takes-out-slot := s/ && out_index != 2'\(r\)\) begin/) begin/
SLOT_MUTANT_RULE_hold-end-serves-late := s/\(in_flight \? mark_end$$/(in_flight ? 1'b0/
SLOT_MUTANT_RULE_hold-clip-grant-marked := s/wire hold_grant    = ring_grant && armed;/wire hold_grant    = grant \&\& armed;/
SLOT_MUTANT_RULE_hold-release-resets-out-slot := s/if \(mark_held\)$$/if (mark_held || serve)/; s/out_index <= mark_index;/out_index <= mark_held ? mark_index : 2'd3;/
SLOT_MUTANT_RULE_hold-readback-of-spare-granted := s/readback_ring && held && readback_index == out_index/readback_ring \&\& readback_index == out_index/
SLOT_MUTANT_RULE_hold-keeps-out-index := s/out_index <= mark_index;/out_index <= out_index;/
SLOT_MUTANT_RULE_hold-ring-stops-while-held := s/in_continuous && newest_valid && newest_fresh;/in_continuous \&\& newest_valid \&\& newest_fresh \&\& !held;/
SLOT_MUTANT_RULE_hold-writer-never-takes-23 := s/for \(int r = 3; r >= 0; r--\)/for (int r = 2; r >= 0; r--)/

.PHONY: slot-test-mutants
slot-test-mutants: $(SLOT_BIN)
	@mkdir -p $(PROTO_BUILD)/mutants
	@echo "slot-test-mutants: the design as written, reference comparison off"
	@$(SLOT_BIN) --no-reference > $(PROTO_BUILD)/mutants/design.log 2>&1 || true
	@grep -qE "^[0-9]+ passed, [0-9]+ failed" $(PROTO_BUILD)/mutants/design.log \
	    || { echo "FAIL slot-test-mutants: the run of the design did not finish"; exit 1; }
	@sed -nE 's/^FAIL ([^ ]+) .*/\1/p' $(PROTO_BUILD)/mutants/design.log | sort > $(PROTO_BUILD)/mutants/design.fail
	@if [ -s $(PROTO_BUILD)/mutants/design.fail ]; then \
	    echo "slot-test-mutants: failing on the design, so they catch no mutant:"; sed 's/^/    /' $(PROTO_BUILD)/mutants/design.fail; fi
	@set -e; caught=0; for mutant in $(SLOT_MUTANTS); do \
	    dir=$(PROTO_BUILD)/mutants/$$mutant; mkdir -p $$dir; \
	    case $$mutant in \
	        ring-ignores-reader) rule="$(SLOT_MUTANT_RULE_ring-ignores-reader)";; \
	        new-attempt-overruns-reader) rule="$(SLOT_MUTANT_RULE_new-attempt-overruns-reader)";; \
	        lost-frame-kept) rule="$(SLOT_MUTANT_RULE_lost-frame-kept)";; \
	        stale-read-advances) rule="$(SLOT_MUTANT_RULE_stale-read-advances)";; \
	        attempt-cleared-by-sdram-reset) rule="$(SLOT_MUTANT_RULE_attempt-cleared-by-sdram-reset)";; \
	        skip-keeps-chain) rule="$(SLOT_MUTANT_RULE_skip-keeps-chain)";; \
	        read-abort-keeps-chain) rule="$(SLOT_MUTANT_RULE_read-abort-keeps-chain)";; \
	        readback-granted-while-recording) rule="$(SLOT_MUTANT_RULE_readback-granted-while-recording)";; \
	        record-entry-takes-frames) rule="$(SLOT_MUTANT_RULE_record-entry-takes-frames)";; \
	        readback-kept-by-sdram-reset) rule="$(SLOT_MUTANT_RULE_readback-kept-by-sdram-reset)";; \
	        readback-range-before-slot) rule="$(SLOT_MUTANT_RULE_readback-range-before-slot)";; \
	        readback-dropped-by-mode-change) rule="$(SLOT_MUTANT_RULE_readback-dropped-by-mode-change)";; \
	        hold-served-in-flight) rule="$(SLOT_MUTANT_RULE_hold-served-in-flight)";; \
	        hold-served-cleared-by-sdram-reset) rule="$(SLOT_MUTANT_RULE_hold-served-cleared-by-sdram-reset)";; \
	        hold-abort-not-armed-again) rule="$(SLOT_MUTANT_RULE_hold-abort-not-armed-again)";; \
	        hold-release-ignores-readback) rule="$(SLOT_MUTANT_RULE_hold-release-ignores-readback)";; \
	        hold-readback-sets-bit-7) rule="$(SLOT_MUTANT_RULE_hold-readback-sets-bit-7)";; \
	        hold-readback-delays-record-entry) rule="$(SLOT_MUTANT_RULE_hold-readback-delays-record-entry)";; \
	        hold-writer-takes-out-slot) rule="$(SLOT_MUTANT_RULE_hold-writer-takes-out-slot)";; \
	        hold-end-serves-late) rule="$(SLOT_MUTANT_RULE_hold-end-serves-late)";; \
	        hold-clip-grant-marked) rule="$(SLOT_MUTANT_RULE_hold-clip-grant-marked)";; \
	        hold-release-resets-out-slot) rule="$(SLOT_MUTANT_RULE_hold-release-resets-out-slot)";; \
	        hold-readback-of-spare-granted) rule="$(SLOT_MUTANT_RULE_hold-readback-of-spare-granted)";; \
	        hold-keeps-out-index) rule="$(SLOT_MUTANT_RULE_hold-keeps-out-index)";; \
	        hold-ring-stops-while-held) rule="$(SLOT_MUTANT_RULE_hold-ring-stops-while-held)";; \
	        hold-writer-never-takes-23) rule="$(SLOT_MUTANT_RULE_hold-writer-never-takes-23)";; \
	    esac; \
	    sed -E "$$rule" $(SLOT_RTL) > $$dir/bvm_slot_manager.sv; \
	    if cmp -s $(SLOT_RTL) $$dir/bvm_slot_manager.sv; then echo "FAIL $$mutant: rule did not apply"; exit 1; fi; \
	    echo "slot-test-mutants: $$mutant"; \
	    $(SLOT_VERILATOR) -Wno-fatal --Mdir $$dir/obj $$dir/bvm_slot_manager.sv $(CURDIR)/$(SLOT_TB_DIR)/tb_slot_manager.cpp \
	        > $$dir/verilator.log 2>&1 || { tail -20 $$dir/verilator.log; exit 1; }; \
	    $$dir/obj/Vbvm_slot_manager --no-reference > $$dir/run.log 2>&1 || true; \
	    sed -nE 's/^FAIL ([^ ]+) .*/\1/p' $$dir/run.log | sort | comm -23 - $(PROTO_BUILD)/mutants/design.fail > $$dir/caught; \
	    if [ ! -s $$dir/caught ]; then echo "FAIL $$mutant: not caught"; exit 1; fi; \
	    echo "    caught by $$(wc -l < $$dir/caught) tests, first $$(head -1 $$dir/caught)"; \
	    grep -E "^    cycle" $$dir/run.log | head -2; \
	    caught=$$((caught + 1)); \
	done; echo "slot-test-mutants: $$caught of $(words $(SLOT_MUTANTS)) mutants caught"

# Out-of-context timing of the slot manager, synthesized as in the whole-design flow
SLOT_OOC := $(PROTO_BUILD)/ooc
SLOT_OOC_MHZ ?= 190

.PHONY: slot-ooc
slot-ooc:
	@mkdir -p $(SLOT_OOC)
	@echo "slot-ooc: synthesis"
	yosys -q -l $(SLOT_OOC)/yosys.log -p "read_slang $(SLOT_RTL); \
	    synth_ecp5 -nowidelut -top bvm_slot_manager -json $(SLOT_OOC)/slot_manager.json"
	@for seed in 1 2 3 4; do \
	    echo "slot-ooc: place and route at $(SLOT_OOC_MHZ) MHz, seed $$seed"; \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SLOT_OOC)/slot_manager.json \
	        --out-of-context --placer static --freq $(SLOT_OOC_MHZ) --seed $$seed > $(SLOT_OOC)/nextpnr_$$seed.log 2>&1; \
	    line=$$(grep -E "Max frequency for clock 'clk'" $(SLOT_OOC)/nextpnr_$$seed.log | tail -1); \
	    test -n "$$line" || { echo "slot-ooc: no timing report for seed $$seed"; exit 1; }; \
	    echo "$$line"; \
	    echo "$$line" | awk '{ if ($$7 + 0 < 133.33) exit 1 }' \
	        || { echo "slot-ooc: seed $$seed below the 133.33 MHz of clk_sdram"; exit 1; }; \
	done

# Four-state run in Icarus, then once more on a copy with one reset value
# removed, which must fail
SLOT_4STATE := $(PROTO_BUILD)/4state
SLOT_4STATE_TB := $(SLOT_TB_DIR)/tb_slot_manager_4state.sv

.PHONY: slot-4state
slot-4state:
	@mkdir -p $(SLOT_4STATE)
	@echo "slot-4state: Icarus run"
	iverilog -g2012 -o $(SLOT_4STATE)/tb $(SLOT_RTL) $(SLOT_4STATE_TB)
	vvp -n $(SLOT_4STATE)/tb
	@echo "slot-4state: copy without the reset of recorded, must fail"
	@sed -E "s/^            recorded        <= '0;//" $(SLOT_RTL) > $(SLOT_4STATE)/unreset.sv
	@if cmp -s $(SLOT_RTL) $(SLOT_4STATE)/unreset.sv; then echo "slot-4state: reset line not found"; exit 1; fi
	iverilog -g2012 -o $(SLOT_4STATE)/tb_unreset $(SLOT_4STATE)/unreset.sv $(SLOT_4STATE_TB)
	@if vvp -n $(SLOT_4STATE)/tb_unreset > $(SLOT_4STATE)/unreset.log 2>&1; then \
	    echo "slot-4state: unknown outputs not caught"; exit 1; fi
	@grep -E "unknown output" $(SLOT_4STATE)/unreset.log
	@echo "slot-4state: caught"
