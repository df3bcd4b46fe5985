# Top-level testbench of bvm_fpga

BUILD ?= build
TOP_BUILD := $(BUILD)/top
TOP_MODEL_LIB := $(BUILD)/model/libbvm_model.a

TOP_RTL_DIRS := rtl/fpga rtl/fpga/capture rtl/fpga/sdram rtl/fpga/usb rtl/fpga/regs rtl/fpga/trace rtl/fpga/io \
                rtl/lib rtl/wrap/fpga rtl/block
TOP_RTL := $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv))
TOP_WAIVERS := $(wildcard rtl/block/*.vlt rtl/fpga/*.vlt rtl/fpga/*/*.vlt rtl/lib/*.vlt)
TOP_TB_SOURCES := tb/top/top_tb.cpp tb/top/bench.cpp $(sort $(wildcard tb/top/cases_*.cpp))
TOP_TB_DEPS := $(TOP_TB_SOURCES) tb/top/bench.h tb/top/windows.h tb/top/probe.vlt tb/bfm/bt1120_rx.h tb/bfm/sdram.h \
               tb/bfm/ft600_host.h mk/top.mk $(wildcard model/include/bvm/*.h) $(TOP_RTL) $(TOP_WAIVERS) \
               $(TOP_MODEL_LIB)

# The board's SDRAM wait, video hold and reset hold, which cost little simulated time
TOP_PARAMS ?= -GSDRAM_INIT_CYCLES=26667 -GVIDEO_HOLD_CYCLES=2500 -GRESET_HOLD_CYCLES=16
TOP_JOBS ?= 8
TOP_BUILD_JOBS ?= 4

TOP_VERILATE = verilator --cc --exe --build -j $(TOP_BUILD_JOBS) -Wno-fatal --top-module bvm_fpga \
    --x-assign unique --x-initial 0 \
    $(TOP_SEARCH) $(addprefix -y ,$(TOP_RTL_DIRS)) \
    -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/bfm) -I$(abspath tb/top)" \
    -LDFLAGS "$(abspath $(TOP_MODEL_LIB))" \
    tb/top/probe.vlt $(TOP_WAIVERS) rtl/fpga/bvm_fpga.sv $(abspath $(TOP_TB_SOURCES)) -o top_tb

.PHONY: top-lint top-build top-test top-test-full top-test-long top-selftest top-coverage top-test-mutants \
        top-test-signoff top-test-signoff-full top-test-session top-test-session-full \
        top-test-finding20-continuous top-test-finding20-replay top-test-soak top-test-soak-release \
        top-test-calibrate top-test-calibrate-full top-selftest-bringup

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
	sh tb/top/run_top_test.sh $(TOP_BUILD)/sim/top_tb $(TOP_BUILD)/selftest $(TOP_JOBS) planted; \
	planted=$$?; \
	$(MAKE) --no-print-directory top-selftest-bringup; \
	bringup=$$?; \
	[ $$planted = 0 ] && [ $$bringup = 0 ]

# Planted faults of the bring-up cases, each of which must fail its case with the message given (+ for a space)
TOP_BRINGUP_PLANTS := engine_early:memtest_entry_mid_write:while+the+frame+store+still+holds+a+slot \
    memtest_hold_kept:memtest_entry_marked_grant:expected+the+hold+of+number+1+lost \
    memtest_clip_kept:memtest_entry_replay_readback:CLIP_READ+of+slot+0+answered+with+status+6 \
    pin_step_awake:memtest_entry_mid_read:pin+clock+stepped+outside+self-refresh \
    step_flag:capture_step_mode_entry:expected+no+frame+discarded+by+the+move \
    phase_select:capture_step_mode_entry:PHASESTEP+rises+with+PHASESEL+0 \
    phase_direction:capture_step_mode_entry:the+PLL+model+is+at+20 \
    reset_after_move:sdram_reset_cuts_pin_step:so+it+cut+no+move

top-selftest-bringup: $(TOP_BUILD)/sim/top_tb
	@rm -rf $(TOP_BUILD)/selftest-bringup && mkdir -p $(TOP_BUILD)/selftest-bringup
	@echo "top-selftest-bringup: $(words $(TOP_BRINGUP_PLANTS)) planted runs, logs in $(TOP_BUILD)/selftest-bringup"
	@for run in $(TOP_BRINGUP_PLANTS); do \
	    plant=$${run%%:*}; rest=$${run#*:}; \
	    timeout 1200 $(TOP_BUILD)/sim/top_tb $${rest%%:*} --plant $$plant > $(TOP_BUILD)/selftest-bringup/$$plant.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for run in $(TOP_BRINGUP_PLANTS); do \
	    plant=$${run%%:*}; rest=$${run#*:}; text=$$(echo "$${rest#*:}" | tr + ' '); \
	    log=$(TOP_BUILD)/selftest-bringup/$$plant.log; \
	    if grep -q "^FAIL $${rest%%:*}:" $$log && grep -qF -- "$$text" $$log; then \
	        echo "  caught $$plant in $${rest%%:*}: $$text"; \
	    else \
	        echo "  MISSED $$plant in $${rest%%:*}"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$(($(words $(TOP_BRINGUP_PLANTS)) - failed)) passed, $$failed failed"; \
	[ $$failed = 0 ]

top-test-full: $(TOP_BUILD)/full/top_tb
	{ $(TOP_BUILD)/full/top_tb full_hd; echo $$? > $(TOP_BUILD)/full.rc; } | tee $(TOP_BUILD)/full.log; \
	exit $$(cat $(TOP_BUILD)/full.rc)

# Long continuous run at 240 x 240 with random holds, read-backs and faults, logged for the release report
top-test-long: $(TOP_BUILD)/sim/top_tb
	{ $(TOP_BUILD)/sim/top_tb hold_long_continuous --quiet; echo $$? > $(TOP_BUILD)/long.rc; } | tee $(TOP_BUILD)/long.log; \
	exit $$(cat $(TOP_BUILD)/long.rc)

# Clip sign-off of the host tool against the testbench through two named pipes, once as it is and once with
# one word of slot 7 corrupted on the block reader's reads only
TOP_SIGNOFF_RUNS := agree:signoff_pipe:agree block-read-fault:signoff_pipe:input-mismatch:7

# Continuous sessions of the host tool, three holds each, once as they are and once with one word of the second
# marked frame corrupted on the block reader's reads only. They run in CI as part of the sign-off target.
TOP_SESSION_RUNS := agree:session_pipe:agree block-read-fault:session_pipe:input-mismatch:2

TOP_SESSION := SESSION_TIMEOUT=600 SESSION_HOLDS=3 SESSION_FRAMES=9 \
    SESSION_ARGS="--holds 3 --interval-frames 3 --read-words 4096 --wait 600 --timeout 300" \
    sh tb/top/run_session.sh $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model $(TOP_BUILD)/session $(TOP_SESSION_RUNS)

top-test-signoff: $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model
	sh tb/top/run_signoff.sh $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model $(TOP_BUILD)/signoff $(TOP_SIGNOFF_RUNS); \
	signoff=$$?; \
	$(TOP_SESSION); \
	session=$$?; \
	$(TOP_CALIBRATE); \
	calibrate=$$?; \
	[ $$signoff = 0 ] && [ $$session = 0 ] && [ $$calibrate = 0 ]

# The host tool's calibrate command through the pipe transport, against SDRAM and capture windows that only the
# testbench knows: once as it is, once with a capture window narrower than the minimum, which must fail and restore
# the build-time phases, and once with the stray mode register set kept after every reload, which the testbench
# must catch. In CI the test at the chosen step covers 16,384 words instead of the whole array.
TOP_CALIBRATE_RUNS := agree:calibrate_pipe:pass narrow:calibrate_pipe_narrow:refuse \
    stray-kept:calibrate_pipe:caught:stray_kept
TOP_CALIBRATE := CALIBRATE_ARGS="--full-count 16384 --check-words 256 --code-wait 30" \
    sh tb/top/run_calibrate.sh $(TOP_BUILD)/sim/top_tb $(TOP_BUILD)/calibrate $(TOP_CALIBRATE_RUNS)

top-test-calibrate: $(TOP_BUILD)/sim/top_tb
	$(TOP_CALIBRATE)

# Calibration at 1920 x 1080 with the test of the whole array at the chosen step, outside CI
top-test-calibrate-full: $(TOP_BUILD)/full/top_tb
	{ CALIBRATE_TIMEOUT=14400 CALIBRATE_LINK="--timeout 600" CALIBRATE_ARGS="--code-wait 600 --full-wait 7200" \
	    sh tb/top/run_calibrate.sh $(TOP_BUILD)/full/top_tb $(TOP_BUILD)/calibrate-full full:calibrate_pipe_full:pass; \
	    echo $$? > $(TOP_BUILD)/calibrate-full.rc; } | tee $(TOP_BUILD)/calibrate-full.log; \
	exit $$(cat $(TOP_BUILD)/calibrate-full.rc)

top-test-session: $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model
	$(TOP_SESSION)

# The session under random link, domain and video faults for 60 scored frames in CI and 300 for the release, and
# one of 120 frames with the acknowledgements stripped for 150 ms, so that the block drops records and the session
# must fail. The frames take 1.4 ms each, and the FIFO fills in about 100 ms.
TOP_SOAK_ARGS = --frames $(1) --hold-every 10 --wait 600 --timeout 1 --attempts 30 --read-words 4096
TOP_SOAK = SESSION_TIMEOUT=$(3) SESSION_HOLDS=1 SESSION_FRAMES=$(1) SESSION_ARGS="$(call TOP_SOAK_ARGS,$(1))" \
    sh tb/top/run_session.sh $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model $(TOP_BUILD)/$(2)

top-test-soak: $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model
	$(call TOP_SOAK,60,soak,1800) soak:session_soak:soak & soak=$$!; \
	$(call TOP_SOAK,120,soak-drop,1800) drop:session_soak:drop; drop=$$?; \
	wait $$soak; soak=$$?; \
	[ $$soak = 0 ] && [ $$drop = 0 ]

top-test-soak-release: $(TOP_BUILD)/sim/top_tb $(BUILD)/model/bvm_model
	{ $(call TOP_SOAK,300,soak-release,9000) soak:session_soak:soak; echo $$? > $(TOP_BUILD)/soak-release.rc; } \
	    | tee $(TOP_BUILD)/soak-release.log; \
	exit $$(cat $(TOP_BUILD)/soak-release.rc)

top-test-signoff-full: $(TOP_BUILD)/full/top_tb $(BUILD)/model/bvm_model
	{ SIGNOFF_TIMEOUT=30000 sh tb/top/run_signoff.sh $(TOP_BUILD)/full/top_tb $(BUILD)/model/bvm_model \
	    $(TOP_BUILD)/signoff-full full:signoff_pipe_full:agree; echo $$? > $(TOP_BUILD)/signoff-full.rc; } \
	    | tee $(TOP_BUILD)/signoff-full.log; \
	exit $$(cat $(TOP_BUILD)/signoff-full.rc)

# Continuous session at 1920 x 1080 with three holds, each read back in requests of 65,536 words, outside CI
top-test-session-full: $(TOP_BUILD)/full/top_tb $(BUILD)/model/bvm_model
	{ SESSION_TIMEOUT=7200 SESSION_HOLDS=3 SESSION_FRAMES=9 \
	    SESSION_ARGS="--holds 3 --interval-frames 3 --read-words 65536 --wait 3600 --timeout 1200 --report 120" \
	    sh tb/top/run_session.sh $(TOP_BUILD)/full/top_tb $(BUILD)/model/bvm_model $(TOP_BUILD)/session-full \
	    full:session_pipe_full:agree; echo $$? > $(TOP_BUILD)/session-full.rc; } | tee $(TOP_BUILD)/session-full.log; \
	exit $$(cat $(TOP_BUILD)/session-full.rc)

# Polls at the POLL interval of Host protocol, Acknowledgement delay, at 1920 x 1080 in continuous mode and in
# clip replay, with read-backs of 65,536 words between them, outside CI
TOP_POLL_US ?= 20000

top-test-finding20-continuous: $(TOP_BUILD)/full/top_tb
	{ $(TOP_BUILD)/full/top_tb finding20_continuous_full --poll-us $(TOP_POLL_US); \
	    echo $$? > $(TOP_BUILD)/finding20-continuous.rc; } | tee $(TOP_BUILD)/finding20-continuous.log; \
	exit $$(cat $(TOP_BUILD)/finding20-continuous.rc)

top-test-finding20-replay: $(TOP_BUILD)/full/top_tb
	{ $(TOP_BUILD)/full/top_tb finding20_replay_full --poll-us $(TOP_POLL_US); \
	    echo $$? > $(TOP_BUILD)/finding20-replay.rc; } | tee $(TOP_BUILD)/finding20-replay.log; \
	exit $$(cat $(TOP_BUILD)/finding20-replay.rc)

top-coverage: $(TOP_BUILD)/coverage/top_tb
	sh tb/top/run_top_test.sh $(TOP_BUILD)/coverage/top_tb $(TOP_BUILD)/coverage/logs $(TOP_JOBS) coverage; \
	status=$$?; \
	verilator_coverage --write $(TOP_BUILD)/coverage.dat $(TOP_BUILD)/coverage/logs/*.dat && \
	verilator_coverage --annotate $(TOP_BUILD)/coverage/annotated --annotate-min 1 $(TOP_BUILD)/coverage.dat && \
	python3 tb/top/coverage_summary.py $(TOP_BUILD)/coverage.dat > $(TOP_BUILD)/coverage/summary.txt; \
	figure=$$?; \
	cat $(TOP_BUILD)/coverage/summary.txt; \
	[ $$status = 0 ] && [ $$figure = 0 ]

# Design copies with one frame-store rule broken. Each copy is built with its own folder
# ahead of the RTL folders, so that Verilator takes the broken module from there.
TOP_MUTANTS := ring-ignores-reader new-attempt-overruns-reader lost-frame-kept stale-read-advances \
               new-attempt-waits-on-request stale-frame-counted held-abort-kept writer-loss-unreported \
               attempt-cleared-by-sdram-reset skip-continues-chain slot-zero-continues-chain \
               block-dropped-start-kept block-restart-bit-ignored ring-takes-out-slot ring-readback-after-clip \
               monitor-scores-at-last-pixel
TOP_MANAGER := rtl/fpga/sdram/bvm_slot_manager.sv
TOP_WRITER := rtl/fpga/sdram/bvm_frame_writer.sv
TOP_FRAME_CTRL := rtl/block/bvm_frame_ctrl.sv
TOP_MONITOR := rtl/fpga/bvm_hold_monitor.sv

TOP_MUTANT_RULE_ring-ignores-reader := -e "s/if \(!\(reader_busy && reader_slot == RING_BASE \+ 5'\(r\)\)/if (1'b1/"
TOP_MUTANT_RULE_new-attempt-overruns-reader := -e "s/ && !\(clip_zero && reader_busy && reader_on_clip\);/;/"
TOP_MUTANT_RULE_lost-frame-kept := -e "s/: recording_n;/: 1'b0;/"
TOP_MUTANT_RULE_stale-read-advances := \
    -e "s/rd_done && !rd_abort && read_counts && !rewind;/rd_done \&\& !rd_abort \&\& reader_busy \&\& reader_on_clip;/"
TOP_MUTANT_RULE_new-attempt-waits-on-request := \
    -e "s/!\(clip_zero && reader_busy && reader_on_clip\)/!(clip_zero \&\& (rd_req || reader_busy \&\& reader_on_clip))/"
TOP_MUTANT_RULE_stale-frame-counted := -e "s/writer_valid = !writer_stale && !mode_change;/writer_valid = !mode_change;/"
TOP_MUTANT_RULE_held-abort-kept := -e "s/accept \? !in_continuous && !rewind/accept ? 1'b0/" \
    -e "s/writer_held \? writer_on_clip && writer_valid/writer_held ? 1'b0/"
TOP_MUTANT_RULE_writer-loss-unreported := -e "/^ {16}(IDLE|SKIP): begin/,/^ {16}end$$/ s/(wr_abort +<= 1)(.)b1;/\1\2b0;/" \
    -e "/Report a refused frame/,/wr_abort/ s/(wr_abort +<= 1)(.)b1;/\1\2b0;/"
TOP_MUTANT_RULE_attempt-cleared-by-sdram-reset := -e "s/posedge rst_board\)/posedge rst_board or posedge rst)/" \
    -e "s/if \(rst_board\) begin/if (rst_board || rst) begin/"
TOP_MUTANT_RULE_skip-continues-chain := -e "s/in_continuous \? !\(chain_open && newest_linked\)/in_continuous ? !chain_open/"
TOP_MUTANT_RULE_slot-zero-continues-chain := -e "s/: !\(chain_open && !replay_zero\);/: !chain_open;/"
TOP_MUTANT_RULE_block-dropped-start-kept := -e "s/ \|\| start_dropped\) chain_break/) chain_break/"
TOP_MUTANT_RULE_block-restart-bit-ignored := -e "s/frame_restart <= chain_break \|\| pix_restart;/frame_restart <= chain_break;/"
TOP_MUTANT_RULE_ring-takes-out-slot := -e "s/ && out_index != 2'\(r\)\) begin/) begin/"
TOP_MUTANT_RULE_ring-readback-after-clip := -e "s/readback_code = readback_ring( +)\?/readback_code = readback_ring \&\& clip_full \&\& !in_record ?/"
TOP_MUTANT_RULE_monitor-scores-at-last-pixel := -e "s/assign hold_scored = beat/assign hold_scored = hold_write \&\& hold_info[22:21] != 2'd0 || beat/" \
    -e "s/assign scored_crc  = pending_crc;/assign scored_crc = hold_write ? hold_crc : pending_crc;/" \
    -e "s/assign scored_info = pending_info;/assign scored_info = hold_write ? hold_info : pending_info;/"
TOP_MUTANT_SOURCE = $(if $(filter writer-%,$(1)),$(TOP_WRITER),$(if $(filter block-%,$(1)),$(TOP_FRAME_CTRL),$(if \
    $(filter monitor-%,$(1)),$(TOP_MONITOR),$(TOP_MANAGER))))

# Each case must fail on the copies named beside it
TOP_MUTANT_RUNS := ring-ignores-reader:cex_ring_writer_avoids_reader \
    new-attempt-overruns-reader:cex_new_attempt_overruns_reader \
    new-attempt-overruns-reader:model_grant_crosses_abort \
    lost-frame-kept:cex_lost_frame_restarts_recording \
    lost-frame-kept:finding8_video_loss_with_replay \
    stale-read-advances:cex_stale_read_keeps_replay \
    new-attempt-waits-on-request:cex_new_attempt_ignores_request \
    stale-frame-counted:model_attempt_wrap_stale_done \
    held-abort-kept:finding8_abort_at_clip_frame_7 \
    writer-loss-unreported:cex_lost_frame_restarts_recording \
    writer-loss-unreported:finding8_video_loss_with_replay \
    attempt-cleared-by-sdram-reset:clip_attempt_survives_resets \
    skip-continues-chain:restart_continuous_skip \
    skip-continues-chain:restart_continuous_abort \
    slot-zero-continues-chain:restart_clip_two_passes \
    block-dropped-start-kept:finding11_disabled_continuous_frame \
    block-dropped-start-kept:finding11_disabled_pass_boundary \
    block-restart-bit-ignored:restart_continuous_skip \
    block-restart-bit-ignored:restart_new_attempt_after_abort \
    attempt-cleared-by-sdram-reset:finding18_sdram_reset_mid_readback \
    ring-takes-out-slot:hold_three_in_a_row \
    ring-readback-after-clip:finding15_readback_modes \
    monitor-scores-at-last-pixel:finding17_core_reset_in_barrier \
    monitor-scores-at-last-pixel:hold_three_in_a_row

$(TOP_BUILD)/mutants/%/top_tb: TOP_SEARCH = -y $(@D)/rtl
$(TOP_BUILD)/mutants/%/top_tb: $(TOP_TB_DEPS)
	@mkdir -p $(@D)/rtl
	@echo "top: building the testbench on the $* copy"
	sed -E $(TOP_MUTANT_RULE_$*) $(call TOP_MUTANT_SOURCE,$*) > $(@D)/rtl/$(notdir $(call TOP_MUTANT_SOURCE,$*))
	@if cmp -s $(call TOP_MUTANT_SOURCE,$*) $(@D)/rtl/$(notdir $(call TOP_MUTANT_SOURCE,$*)); then \
	    echo "top-test-mutants: the $* rule did not apply"; exit 1; fi
	$(TOP_VERILATE) $(TOP_PARAMS) -Mdir $(@D) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

top-test-mutants: $(foreach mutant,$(TOP_MUTANTS),$(TOP_BUILD)/mutants/$(mutant)/top_tb)
	TOP_MUTANT_RUNS="$(TOP_MUTANT_RUNS)" sh tb/top/run_top_test.sh $(TOP_BUILD)/mutants $(TOP_BUILD)/mutants/logs \
	    $(TOP_JOBS) mutants
