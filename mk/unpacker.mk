# Unpacker and input CRC table: unit test and planted faults

BUILD ?= build
UNPACKER_BUILD := $(BUILD)/unpacker

UNPACKER_RTL := rtl/fpga/bvm_unpacker.sv rtl/fpga/regs/bvm_fpga_regs.sv
UNPACKER_TOP := tb/unit/unpacker/unpacker_unit_top.sv
UNPACKER_TB := tb/unit/unpacker/tb_unpacker.cpp
UNPACKER_WAIVERS := rtl/fpga/regs/bvm_regs.vlt tb/unit/unpacker/unpacker_unit.vlt
UNPACKER_VERILATOR := verilator --cc --exe --build -Wall -j 4 --top-module unpacker_unit_top -o tb_unpacker \
    -CFLAGS "-std=c++17 -O2"

.PHONY: unpacker-lint unpacker-test unpacker-test-planted

unpacker-lint:
	verilator --lint-only -Wall --top-module unpacker_unit_top $(UNPACKER_WAIVERS) $(UNPACKER_RTL) $(UNPACKER_TOP)

$(UNPACKER_BUILD)/obj/tb_unpacker: $(UNPACKER_RTL) $(UNPACKER_TOP) $(UNPACKER_TB) $(UNPACKER_WAIVERS)
	@mkdir -p $(@D)
	@echo "unpacker-test: building the testbench"
	@$(UNPACKER_VERILATOR) -Mdir $(@D) $(UNPACKER_WAIVERS) $(UNPACKER_RTL) $(UNPACKER_TOP) \
	    $(abspath $(UNPACKER_TB)) >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unpacker-test: $(UNPACKER_BUILD)/obj/tb_unpacker
	timeout 600 $<

# Each plant is built in a folder of its own and names the cases that must
# fail on it. A plant is a sed substitution in a copy of one RTL file (u for
# the unpacker, r for the register file), a define of the testbench top (d)
# or of the testbench itself (t). The top's defines stand for a reset control
# that gets the reset of one unit wrong.
UNPACKER_PLANTS := preset finalxor slotfield noflush abortwrite keepwrite framenumber validbit noboardclear writable \
                   validbypass lateregs latecore coreclears tbpreset holdtag holdring holdinfo holdcrc holdall

UNPACKER_PLANT_preset := u:s/first_of_frame ? 32'hFFFF_FFFF : crc/first_of_frame ? 32'h0 : crc/
UNPACKER_CASES_preset := random_frames
UNPACKER_PLANT_finalxor := u:s/assign crc_value = ~crc;/assign crc_value = crc;/
UNPACKER_CASES_finalxor := random_frames
UNPACKER_PLANT_slotfield := u:s/1'b0, word_data\[22:16\]/1'b0, word_data[22:21], 1'b0, word_data[19:16]/
UNPACKER_CASES_slotfield := ring_slots_write_nothing
UNPACKER_PLANT_noflush := u:s/wire flush_start = fifo_flushed \&\& !flush_seen;/wire flush_start = 1'b0;/
UNPACKER_CASES_noflush := cut_frames_write_nothing
UNPACKER_PLANT_abortwrite := u:s/remaining     <= 2'd0;//; s/wire frame_cut  = flush_start || abort_pending;/wire frame_cut  = 1'b0;/
UNPACKER_CASES_abortwrite := cut_frames_write_nothing
UNPACKER_PLANT_keepwrite := u:s/crc_write    <= 1'b0;//
UNPACKER_CASES_keepwrite := core_resets_keep_entries
UNPACKER_PLANT_framenumber := u:s/frame_number <= word_data\[15:0\];/frame_number <= word_data[31:16];/
UNPACKER_CASES_framenumber := random_frames
UNPACKER_PLANT_validbit := r:s/3'b100, crc_read_slot/3'b000, crc_read_slot/
UNPACKER_CASES_validbit := random_frames
UNPACKER_PLANT_noboardclear := r:s/crc_valid      <= '0;//
UNPACKER_CASES_noboardclear := board_reset_first_cycle board_resets_clear_entries
UNPACKER_PLANT_writable := r:s/(pwrite \&\& !writable)/1'b0/
UNPACKER_CASES_writable := writes_refused
UNPACKER_PLANT_validbypass := r:s/else if (!crc_valid\[crc_read_slot\])/else if (!crc_valid[crc_read_slot] \&\& !(crc_write \&\& crc_info[20:16] == crc_read_slot))/
UNPACKER_CASES_validbypass := read_in_write_cycle
UNPACKER_PLANT_lateregs := d:BVM_PLANT_LATE_REGS_RELEASE
UNPACKER_CASES_lateregs := board_reset_first_cycle
UNPACKER_PLANT_latecore := d:BVM_PLANT_LATE_CORE_RELEASE
UNPACKER_CASES_latecore := core_reset_first_cycle
UNPACKER_PLANT_coreclears := d:BVM_PLANT_CORE_CLEARS_TABLE
UNPACKER_CASES_coreclears := core_resets_keep_entries core_reset_register_access
UNPACKER_PLANT_tbpreset := t:BVM_PLANT_TB_PRESET
UNPACKER_CASES_tbpreset := crc32_reference
UNPACKER_PLANT_holdtag := u:s/1'b0, word_data\[22:16\]/3'b000, word_data[20:16]/
UNPACKER_CASES_holdtag := marked_frames
UNPACKER_PLANT_holdring := u:s/(pix_tag\[6:5\] != 2'd0)/(pix_tag[6:5] != 2'd0) \&\& (pix_tag[4:0] < 5'(CLIP_SLOTS))/
UNPACKER_CASES_holdring := marked_frames
UNPACKER_PLANT_holdinfo := u:s/hold_info <= {9'd0, pix_tag\[6:0\], frame_number};/hold_info <= {9'd0, pix_tag[6:5], 5'd0, frame_number};/
UNPACKER_CASES_holdinfo := marked_frames
UNPACKER_PLANT_holdcrc := u:s/assign hold_crc  = ~crc;/assign hold_crc  = crc;/
UNPACKER_CASES_holdcrc := marked_frames
UNPACKER_PLANT_holdall := u:s/(pix_tag\[6:5\] != 2'd0)/1'b1/
UNPACKER_CASES_holdall := random_frames marked_frames

# Run every plant, then count them. A plant that leaves no result counts as missed.
unpacker-test-planted:
	@rm -f $(UNPACKER_BUILD)/plant-*/result
	-@$(MAKE) --no-print-directory -k $(addprefix unpacker-plant-,$(UNPACKER_PLANTS))
	@caught=$$(cat $(addsuffix /result,$(addprefix $(UNPACKER_BUILD)/plant-,$(UNPACKER_PLANTS))) 2>/dev/null \
	    | grep -c '^caught$$'); \
	echo "unpacker-test-planted: $$caught of $(words $(UNPACKER_PLANTS)) plants caught"; \
	echo "$$caught passed, $$(($(words $(UNPACKER_PLANTS)) - caught)) failed"; \
	test $$caught -eq $(words $(UNPACKER_PLANTS))

# The plant travels in the environment, because its sed text holds quotes
unpacker-plant-%: export UNPACKER_PLANT = $(UNPACKER_PLANT_$*)
unpacker-plant-%: $(UNPACKER_RTL) $(UNPACKER_TOP) $(UNPACKER_TB) $(UNPACKER_WAIVERS)
	@dir=$(UNPACKER_BUILD)/plant-$*; rm -f $$dir/result; \
	test -n "$$UNPACKER_PLANT" || { echo "unpacker-test-planted: no plant named $*"; exit 1; }; \
	mkdir -p $$dir; kind=$${UNPACKER_PLANT%%:*}; body=$${UNPACKER_PLANT#*:}; \
	unpacker=rtl/fpga/bvm_unpacker.sv; regs=rtl/fpga/regs/bvm_fpga_regs.sv; defines=; changed=; \
	case $$kind in \
	  u) changed=$$unpacker; unpacker=$$dir/bvm_unpacker.sv ;; \
	  r) changed=$$regs; regs=$$dir/bvm_fpga_regs.sv ;; \
	  d) defines="-D$$body" ;; \
	  t) defines="-CFLAGS -D$$body" ;; \
	  *) echo "unpacker-test-planted: $* has no kind"; exit 1 ;; \
	esac; \
	if [ -n "$$changed" ]; then \
	  sed -e "$$body" $$changed >$$dir/$$(basename $$changed); \
	  if cmp -s $$changed $$dir/$$(basename $$changed); then \
	    echo "unpacker-test-planted: $* matched no line of $$changed"; exit 1; fi; \
	fi; \
	echo "unpacker-test-planted: $* ($$body)"; \
	$(UNPACKER_VERILATOR) -Wno-fatal $$defines -Mdir $$dir/obj $(UNPACKER_WAIVERS) $$unpacker $$regs \
	    $(UNPACKER_TOP) $(abspath $(UNPACKER_TB)) >$$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	timeout 600 $$dir/obj/tb_unpacker $(UNPACKER_CASES_$*) >$$dir/run.log 2>&1; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log || { echo "  $* ended without a result line"; exit 1; }; \
	missed=0; \
	for case in $(UNPACKER_CASES_$*); do \
	  if grep -qx "FAIL $$case" $$dir/run.log; then \
	    echo "  $$case fails as required ($$(grep -B1 -x "FAIL $$case" $$dir/run.log | sed -n 's/.*checks failed: //p'))"; \
	  else echo "  $$case did not fail"; missed=1; fi; \
	done; \
	test $$missed -eq 0 && echo caught >$$dir/result
