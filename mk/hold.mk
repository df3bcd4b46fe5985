# Hold scoring: unpacker, hold monitor and HOLD registers

BUILD ?= build
HOLD_BUILD := $(BUILD)/hold

HOLD_RTL := rtl/fpga/bvm_unpacker.sv rtl/fpga/bvm_hold_monitor.sv rtl/fpga/regs/bvm_fpga_regs.sv
HOLD_TOP := tb/unit/hold/hold_unit_top.sv
HOLD_TB := tb/unit/hold/tb_hold.cpp
HOLD_WAIVERS := rtl/fpga/regs/bvm_regs.vlt tb/unit/hold/hold_unit.vlt
HOLD_VERILATOR := verilator --cc --exe --build -Wall -j 4 --top-module hold_unit_top -o tb_hold \
    -CFLAGS "-std=c++17 -O2"

.PHONY: hold-lint hold-test hold-test-planted

hold-lint:
	verilator --lint-only -Wall --top-module hold_unit_top $(HOLD_WAIVERS) $(HOLD_RTL) $(HOLD_TOP)

$(HOLD_BUILD)/obj/tb_hold: $(HOLD_RTL) $(HOLD_TOP) $(HOLD_TB) $(HOLD_WAIVERS)
	@mkdir -p $(@D)
	@echo "hold-test: building the testbench"
	@$(HOLD_VERILATOR) -Mdir $(@D) $(HOLD_WAIVERS) $(HOLD_RTL) $(HOLD_TOP) $(abspath $(HOLD_TB)) \
	    >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

hold-test: hold-lint $(HOLD_BUILD)/obj/tb_hold
	@echo "hold-test: running the cases"
	timeout 600 $(HOLD_BUILD)/obj/tb_hold
	@$(MAKE) --no-print-directory hold-test-planted

# Each plant is a sed rule on a copy of the monitor (h), the register file (r)
# or the unpacker (u), built in a folder of its own, with the cases that must fail on it
HOLD_PLANTS := anytype anynumber resetkeeps keepsentry wordone writekeeps scoredwins boardkeeps

HOLD_PLANT_anytype := h:s/record_frame <= res_data\[19:16\] == RECORD_FRAME;/record_frame <= 1'b1;/
HOLD_CASES_anytype := other_records
HOLD_PLANT_anynumber := h:s/ \&\& record_hold == hold//
HOLD_CASES_anynumber := other_records
HOLD_PLANT_resetkeeps := h:/if (rst) begin/,/end else begin/ { /pending/d; }
HOLD_CASES_resetkeeps := core_reset_cuts
HOLD_PLANT_keepsentry := h:/end else if (hold_scored) begin/,/end/ s/pending <= 1'b0;/pending <= 1'b1;/
HOLD_CASES_keepsentry := other_records
HOLD_PLANT_wordone := h:s/if (record_word == 2'd2)/if (record_word == 2'd1)/
HOLD_CASES_wordone := scored
HOLD_PLANT_writekeeps := r:/ADDR_HOLD_REQUEST: begin/,/end/ s/hold_valid   <= 1'b0;//
HOLD_CASES_writekeeps := request_clears request_again
HOLD_PLANT_scoredwins := r:/ADDR_HOLD_REQUEST: begin/,/end/ s/hold_valid   <= 1'b0;/hold_valid   <= hold_scored;/
HOLD_CASES_scoredwins := request_clears
HOLD_PLANT_boardkeeps := r:s/hold_valid     <= 1'b0;//
HOLD_CASES_boardkeeps := registers

hold-test-planted:
	@rm -f $(HOLD_BUILD)/plant-*/result
	-@$(MAKE) --no-print-directory -k $(addprefix hold-plant-,$(HOLD_PLANTS))
	@caught=$$(cat $(addsuffix /result,$(addprefix $(HOLD_BUILD)/plant-,$(HOLD_PLANTS))) 2>/dev/null \
	    | grep -c '^caught$$'); \
	echo "hold-test-planted: $$caught of $(words $(HOLD_PLANTS)) plants caught"; \
	test $$caught -eq $(words $(HOLD_PLANTS))

# The plant travels in the environment, because its sed text holds quotes
hold-plant-%: export HOLD_PLANT = $(HOLD_PLANT_$*)
hold-plant-%: $(HOLD_RTL) $(HOLD_TOP) $(HOLD_TB) $(HOLD_WAIVERS)
	@dir=$(HOLD_BUILD)/plant-$*; rm -f $$dir/result; \
	test -n "$$HOLD_PLANT" || { echo "hold-test-planted: no plant named $*"; exit 1; }; \
	mkdir -p $$dir; kind=$${HOLD_PLANT%%:*}; body=$${HOLD_PLANT#*:}; \
	monitor=rtl/fpga/bvm_hold_monitor.sv; regs=rtl/fpga/regs/bvm_fpga_regs.sv; unpacker=rtl/fpga/bvm_unpacker.sv; \
	case $$kind in \
	  h) changed=$$monitor; monitor=$$dir/bvm_hold_monitor.sv ;; \
	  r) changed=$$regs; regs=$$dir/bvm_fpga_regs.sv ;; \
	  u) changed=$$unpacker; unpacker=$$dir/bvm_unpacker.sv ;; \
	  *) echo "hold-test-planted: $* has no kind"; exit 1 ;; \
	esac; \
	sed -e "$$body" $$changed >$$dir/$$(basename $$changed); \
	if cmp -s $$changed $$dir/$$(basename $$changed); then \
	  echo "hold-test-planted: $* matched no line of $$changed"; exit 1; fi; \
	echo "hold-test-planted: $* ($$body)"; \
	$(HOLD_VERILATOR) -Wno-fatal -Mdir $$dir/obj $(HOLD_WAIVERS) $$unpacker $$monitor $$regs \
	    $(HOLD_TOP) $(abspath $(HOLD_TB)) >$$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	timeout 600 $$dir/obj/tb_hold $(HOLD_CASES_$*) >$$dir/run.log 2>&1; \
	grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log || { echo "  $* ended without a result line"; exit 1; }; \
	missed=0; \
	for case in $(HOLD_CASES_$*); do \
	  if grep -qx "FAIL $$case" $$dir/run.log; then \
	    echo "  $$case fails as required ($$(grep -B1 -x "FAIL $$case" $$dir/run.log | sed -n 's/.*checks failed: //p'))"; \
	  else echo "  $$case did not fail"; missed=1; fi; \
	done; \
	test $$missed -eq 0 && echo caught >$$dir/result
