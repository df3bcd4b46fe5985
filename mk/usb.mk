# USB host bridge, register bus and host tool

BUILD ?= build
USB_BUILD := $(BUILD)/usb

USB_RTL := rtl/fpga/usb/bvm_usb_bridge.sv \
           rtl/fpga/usb/bvm_usb_pins.sv \
           rtl/fpga/usb/bvm_usb_clock_monitor.sv \
           rtl/fpga/usb/bvm_usb_beat_check.sv \
           rtl/fpga/regs/bvm_apb_master.sv \
           rtl/fpga/regs/bvm_apb_decoder.sv \
           rtl/fpga/regs/bvm_fpga_regs.sv
USB_WAIVERS := rtl/fpga/usb/bvm_usb.vlt rtl/fpga/regs/bvm_regs.vlt tb/unit/usb/usb_unit.vlt
USB_SEARCH := -y rtl/lib -y rtl/wrap/fpga -y rtl/fpga/io

# Take the result FIFO from rtl/lib once it exists, else the testbench stand-in
USB_RECORD_FIFO := $(if $(wildcard rtl/lib/bvm_record_fifo.sv),,tb/unit/usb/record_fifo_standin.sv)

USB_TB_SOURCES := tb/unit/usb/usb_unit_top.sv $(USB_RECORD_FIFO)
USB_TB := $(USB_BUILD)/obj/tb_usb

# Library units that the testbench top takes through the search path
USB_TB_LIB := rtl/lib/bvm_async_fifo.sv rtl/lib/bvm_request_crossing.sv rtl/lib/bvm_reset_sync.sv

.PHONY: usb-lint usb-test usb-tb usb-coverage host-test usb-xcheck usb-ooc usb-formal usb-formal-proof usb-test-plants

# Formal check of the pin engine's word confirmation, one target a task so
# that make -j runs them side by side. The planted tasks expect a failure, and
# sby returns non-zero for any other outcome. The unbounded proofs of the
# word confirmation run outside CI; that of the turnaround rules (turn_proof)
# takes seconds and runs in CI.
USB_FORMAL_TASKS := bounded_rx bounded_tx reach_rx reach_tx plant_rx_one_beat plant_tx_one_beat \
                    pause_rx pause_tx pause_reach_rx pause_reach_tx beat_rules \
                    plant_tx_no_late_check plant_rx_no_late_reset plant_no_drain \
                    plant_rx_pause_2 plant_tx_pause_2 plant_beat_rules \
                    turn_rules turn_reach plant_turn_in_cycles turn_proof

USB_FORMAL_RESULTS = $(addprefix $(USB_BUILD)/formal/,$(addsuffix .result,$(USB_FORMAL_TASKS)))

# Run every task, then count them. A task that leaves no result counts as failed.
usb-formal:
	@rm -f $(USB_FORMAL_RESULTS)
	@$(MAKE) --no-print-directory -k $(addprefix usb-formal-,$(USB_FORMAL_TASKS)); \
	  passed=$$(cat $(USB_FORMAL_RESULTS) 2>/dev/null | grep -c '^pass$$'); \
	  echo "usb-formal: $$passed passed, $$(( $(words $(USB_FORMAL_TASKS)) - passed )) failed"; \
	  test $$passed -eq $(words $(USB_FORMAL_TASKS))

usb-formal-proof: usb-formal-proof_rx usb-formal-proof_tx usb-formal-pause_proof_rx usb-formal-pause_proof_tx

usb-formal-pause_proof_%: USB_FORMAL_TIMEOUT := 7200

usb-formal-proof_%: USB_FORMAL_TIMEOUT := 7200

USB_FORMAL_TIMEOUT ?= 1500

usb-formal-%:
	@mkdir -p $(USB_BUILD)/formal
	@echo "usb-formal: $*"
	@(cd formal/usb && timeout $(USB_FORMAL_TIMEOUT) sby -f --prefix $(abspath $(USB_BUILD))/formal/$* usb_confirm.sby $* \
	    >$(abspath $(USB_BUILD))/formal/$*.log 2>&1); status=$$?; \
	  grep -E "DONE \(" $(USB_BUILD)/formal/$*.log | sed 's/.*formal\//  /'; \
	  if [ $$status -eq 0 ]; then echo pass; else echo fail; fi >$(USB_BUILD)/formal/$*.result; \
	  test $$status -eq 0 || { echo "usb-formal: $* failed (status $$status)"; exit 1; }

usb-lint:
	verilator --lint-only -Wall $(USB_SEARCH) $(USB_WAIVERS) $(USB_RTL) $(USB_TB_SOURCES) \
	    --top-module usb_unit_top

$(USB_TB): $(USB_RTL) $(USB_TB_SOURCES) $(USB_TB_LIB) $(USB_WAIVERS) tb/unit/usb/tb_usb.cpp tb/bfm/ft600_host.h
	@mkdir -p $(USB_BUILD)/obj
	verilator --cc --exe --build -Wall -j 4 $(USB_SEARCH) $(USB_WAIVERS) $(USB_RTL) $(USB_TB_SOURCES) \
	    --top-module usb_unit_top -Mdir $(USB_BUILD)/obj -o tb_usb \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/bfm" $(CURDIR)/tb/unit/usb/tb_usb.cpp

usb-tb: $(USB_TB)

usb-test: $(USB_TB)
	$(USB_TB)

# Line coverage of the same testbench
usb-coverage:
	@mkdir -p $(USB_BUILD)/coverage
	verilator --cc --exe --build -Wall -j 4 --coverage-line $(USB_SEARCH) $(USB_WAIVERS) $(USB_RTL) \
	    $(USB_TB_SOURCES) --top-module usb_unit_top -Mdir $(USB_BUILD)/coverage/obj -o tb_usb \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/bfm" $(CURDIR)/tb/unit/usb/tb_usb.cpp
	cd $(USB_BUILD)/coverage && ./obj/tb_usb
	verilator_coverage --annotate $(USB_BUILD)/coverage/annotated --annotate-all --annotate-min 1 \
	    $(USB_BUILD)/coverage/coverage.dat

# Planted faults of the link-loss fixes, the read-back and host protocol
# version 2, each built in a folder of its own. A plant passes only if every
# case named after it fails. BVM_PLANT_NO_LATE_RESET is planted in the
# testbench top and stands for a reset control that ignores the late flag.
# The transmit case catches it. The receive case no longer does, because the
# check words refuse a command with a frozen word read twice, and the resend
# completes it. The
# BVM_PLANT_RB_ plants are also in the testbench top: ANY_TAG gives every
# header the tag of the last request, NO_EXCHANGE hides the read-back FIFO's
# reset exchange from the bridge, and LINK_KEEPS_FIFO resets the FIFO's read
# side with the board reset only. Four more sit in the testbench top:
# UNBOUNDED_WAIT gives the bridge the largest wait bound, ACK_FOLLOWS_READ
# frees every word that the bridge takes from the result FIFO, NO_REWIND never
# returns the read pointer to the acknowledged one, and
# BOARD_STATE_ON_LINK_RESET clears the bridge's board-reset state with the link
# reset. BVM_PLANT_RECORD_ROOM_READ, in the result FIFO, checks room against
# the read pointer. The bridge plants COPY_IGNORES_ARGS (the copy matches on
# c0 alone), NO_COMMAND_CHECK (a failed check word is ignored),
# NO_REFUSAL_DROP (no drop after status 3 or 10), ACK_NO_EPOCH, ACK_NO_RANGE
# (the acknowledgement rule without its epoch or without its range) and
# EPOCH_FIXED (the board epoch never steps) are planted in bvm_usb_bridge.
# TURN_IN_CYCLES, in the pin engine, counts each turnaround of the bus in
# clk_usb cycles instead of waiting for two beats after OE# changes.
USB_PLANTS := BVM_PLANT_TURN_IN_CYCLES:clock_stop_during_receive \
              BVM_PLANT_NO_DRAIN:read_pending_at_reset_release,link_reset_drops_cut_command,board_reset_drops_cut_command \
              BVM_PLANT_NO_LATE_RESET:clock_stop_during_transmit \
              BVM_PLANT_RB_ANY_TAG:clip_read_drops_stale_entries \
              BVM_PLANT_RB_NO_EXCHANGE:clip_read_sdram_reset \
              BVM_PLANT_RB_LINK_KEEPS_FIFO:clip_read_link_reset_at_chunk_ends,clip_read_link_reset_in_handshake,clip_read_clock_stop \
              BVM_PLANT_UNBOUNDED_WAIT:bounded_wait_ends_stalled_response \
              BVM_PLANT_ACK_FOLLOWS_READ:link_reset_loses_only_cut_record,acknowledged_stream_cuts,result_fifo_full_drops_whole_records \
              BVM_PLANT_NO_REWIND:link_reset_loses_only_cut_record,acknowledged_stream_cuts,board_reset_at_acknowledged_numbers \
              BVM_PLANT_RECORD_ROOM_READ:result_fifo_full_drops_whole_records \
              BVM_PLANT_BOARD_STATE_ON_LINK_RESET:copy_cleared_by_board_reset_only \
              BVM_PLANT_COPY_IGNORES_ARGS:new_process_after_last_tag \
              BVM_PLANT_NO_COMMAND_CHECK:corrupted_command_not_executed,check_failure_then_good_command \
              BVM_PLANT_NO_REFUSAL_DROP:unknown_op \
              BVM_PLANT_ACK_NO_EPOCH:board_reset_at_acknowledged_numbers \
              BVM_PLANT_ACK_NO_RANGE:board_reset_at_acknowledged_numbers \
              BVM_PLANT_EPOCH_FIXED:board_reset_at_acknowledged_numbers,board_reset_mid_stream

# Passing beats on while the late flag is high changes nothing at the bridge,
# because the flag holds the bridge in reset through the same cycles and the
# pin engine's reset wins over a beat. This plant is equivalent and is not run.
# The bridge reads the read-back FIFO's reset exchange from both rd_open and
# rd_other_in_reset, so hiding either one alone is equivalent as well.
USB_PLANTS_EQUIVALENT := BVM_PLANT_NO_LATE_CHECK BVM_PLANT_RB_ALWAYS_OPEN BVM_PLANT_RB_NO_CUT

$(USB_BUILD)/plant-%/obj/tb_usb: $(USB_RTL) $(USB_TB_SOURCES) $(USB_TB_LIB) $(USB_WAIVERS) tb/unit/usb/tb_usb.cpp tb/bfm/ft600_host.h
	@mkdir -p $(@D)
	@verilator --cc --exe --build -Wall -Wno-fatal -j 4 -D$* $(USB_SEARCH) $(USB_WAIVERS) $(USB_RTL) $(USB_TB_SOURCES) \
	    --top-module usb_unit_top -Mdir $(@D) -o tb_usb \
	    -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/bfm" $(CURDIR)/tb/unit/usb/tb_usb.cpp \
	    >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

usb-test-plants: $(foreach plant,$(USB_PLANTS),$(USB_BUILD)/plant-$(firstword $(subst :, ,$(plant)))/obj/tb_usb)
	@passed=0; failed=0; \
	for plant in $(USB_PLANTS); do \
	  define=$${plant%%:*}; cases=$$(echo $${plant#*:} | tr , ' '); \
	  dir=$(USB_BUILD)/plant-$$define; \
	  echo "usb-test-plants: $$define"; \
	  timeout 600 $$dir/obj/tb_usb $$cases >$$dir/run.log 2>&1; \
	  for case in $$cases; do \
	    if grep -qx "FAIL $$case" $$dir/run.log; then \
	      echo "  $$case fails as required"; passed=$$((passed + 1)); \
	    else \
	      echo "  $$case did not fail"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	for define in $(USB_PLANTS_EQUIVALENT); do echo "usb-test-plants: $$define is equivalent, not run"; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Look for unknown control outputs around reset with four-state Icarus
usb-xcheck:
	@mkdir -p $(USB_BUILD)/xcheck
	iverilog -g2012 -Y .sv $(USB_SEARCH) -o $(USB_BUILD)/xcheck/usb_xcheck.vvp -s usb_xcheck \
	    $(USB_RTL) $(USB_TB_SOURCES) tb/unit/usb/usb_xcheck.sv
	vvp -n $(USB_BUILD)/xcheck/usb_xcheck.vvp

# The host tests decode records that the model tools write
MODEL_BUILD ?= $(BUILD)/model

host-test: $(MODEL_BUILD)/bvm_gen $(MODEL_BUILD)/bvm_model block-test-build
	cd host && PYTHONDONTWRITEBYTECODE=1 BVM_MODEL_BUILD=$(abspath $(MODEL_BUILD)) python3 -m tests

# Time the bridge alone, half again above its 100 MHz clock. The I/O flops stay
# in the fabric here, because an out-of-context run has no pads.
USB_OOC_FREQ ?= 150
USB_OOC_SEED ?= 1
USB_OOC := $(USB_BUILD)/ooc/seed-$(USB_OOC_SEED)

usb-ooc:
	@mkdir -p $(USB_OOC)
	printf '%s\n' flow/ecp5_prims.sv rtl/wrap/fpga/bvm_sync.sv rtl/fpga/io/bvm_io_in_reg.sv \
	    rtl/fpga/io/bvm_io_out_reg.sv rtl/fpga/io/bvm_io_oe_reg.sv rtl/fpga/usb/bvm_usb_pins.sv \
	    rtl/fpga/usb/bvm_usb_bridge.sv > $(USB_OOC)/bridge.f
	yosys -q -l $(USB_OOC)/yosys.log -p "read_slang -D BVM_OOC -f $(USB_OOC)/bridge.f --top bvm_usb_bridge; \
	    hierarchy -top bvm_usb_bridge; synth_ecp5 -nowidelut -top bvm_usb_bridge; \
	    setattr -unset syn_useioff; setattr -unset ioff_dir; \
	    write_json $(USB_OOC)/bridge.json; tee -o $(USB_OOC)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	    --json $(USB_OOC)/bridge.json --freq $(USB_OOC_FREQ) --seed $(USB_OOC_SEED) \
	    --report $(USB_OOC)/report.json -l $(USB_OOC)/nextpnr.log > /dev/null
	grep -E 'Total LUT4s|Total DFFs|(TRELLIS_COMB|TRELLIS_RAMW|DP16KD):|Max frequency for clock' $(USB_OOC)/nextpnr.log
