# Library and technology wrappers: lint, unit tests, formal proofs, EBR check

BUILD ?= build
LIB_BUILD := $(BUILD)/lib

LIB_RTL := $(wildcard rtl/lib/*.sv)
LIB_WRAP_FPGA := $(wildcard rtl/wrap/fpga/*.sv)
LIB_WRAP_ASIC := $(wildcard rtl/wrap/asic/*.sv)
LIB_TOPS := $(basename $(notdir $(LIB_RTL)))
LIB_WRAP_TOPS := $(basename $(notdir $(LIB_WRAP_FPGA)))
LIB_TB := tb/unit/lib
LIB_CFLAGS := -std=c++17 -O2 -I$(abspath $(LIB_TB))
LIB_ICARUS := iverilog -g2012

.PHONY: lib-lint lib-test lib-test-planted lib-formal lib-synth

# Lint every module as top, the wrappers in both views
lib-lint:
	@test -n "$(LIB_WRAP_ASIC)" || { echo "lib-lint: no ASIC wrapper sources"; exit 1; }
	@for top in $(LIB_WRAP_TOPS); do \
	  for view in fpga asic; do \
	    echo "lib-lint: $$top ($$view view)"; \
	    verilator --lint-only --quiet -Wall --top-module $$top rtl/wrap/$$view/*.sv || exit 1; \
	  done; \
	done
	@for top in $(LIB_TOPS); do \
	  echo "lib-lint: $$top"; \
	  verilator --lint-only --quiet -Wall --top-module $$top $(LIB_RTL) $(LIB_WRAP_FPGA) || exit 1; \
	  verilator --lint-only --quiet -Wall -DFORMAL --top-module $$top $(LIB_RTL) $(LIB_WRAP_FPGA) || exit 1; \
	done

# Verilator unit tests, one binary per define set
$(LIB_BUILD)/async_fifo$(LIB_VARIANT)/async_fifo_tb: rtl/lib/bvm_async_fifo.sv $(LIB_WRAP_FPGA) $(LIB_TB)/async_fifo_tb.cpp $(LIB_TB)/lib_clocks.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 8 --quiet -Wno-fatal $(LIB_DEFINES) --top-module bvm_async_fifo \
	  -GWIDTH=32 -GDEPTH_LOG2=3 -Mdir $(@D) -CFLAGS "$(LIB_CFLAGS)" \
	  rtl/lib/bvm_async_fifo.sv rtl/wrap/fpga/bvm_sync.sv $(abspath $(LIB_TB)/async_fifo_tb.cpp) \
	  -o async_fifo_tb >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LIB_BUILD)/record_fifo$(LIB_VARIANT)/record_fifo_tb: rtl/lib/bvm_record_fifo.sv rtl/lib/bvm_reset_sync.sv $(LIB_WRAP_FPGA) $(LIB_TB)/record_fifo_tb.cpp $(LIB_TB)/lib_clocks.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 8 --quiet -Wno-fatal $(LIB_DEFINES) --top-module bvm_record_fifo \
	  -GDEPTH_LOG2=6 -Mdir $(@D) -CFLAGS "$(LIB_CFLAGS)" \
	  rtl/lib/bvm_record_fifo.sv rtl/lib/bvm_reset_sync.sv rtl/wrap/fpga/bvm_sync.sv \
	  $(abspath $(LIB_TB)/record_fifo_tb.cpp) -o record_fifo_tb >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LIB_BUILD)/divider_verilator$(LIB_VARIANT)/divider_tb: rtl/wrap/asic/bvm_clock_divider.sv rtl/wrap/asic/bvm_clock_gate.sv $(LIB_TB)/divider_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j 8 --quiet -Wno-fatal -DASIC_VIEW $(LIB_DEFINES) --top-module divider_tb \
	  -Mdir $(@D) $(LIB_TB)/divider_tb.sv rtl/wrap/asic/*.sv -o divider_tb >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LIB_BUILD)/request_crossing$(LIB_VARIANT)/request_crossing_tb: rtl/lib/bvm_request_crossing.sv rtl/lib/bvm_async_fifo.sv $(LIB_WRAP_FPGA) \
    $(LIB_TB)/request_crossing_top.sv $(LIB_TB)/request_crossing_tb.cpp $(LIB_TB)/lib_clocks.h
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 4 --quiet -Wno-fatal $(LIB_DEFINES) --top-module request_crossing_top \
	  -Mdir $(@D) -CFLAGS "$(LIB_CFLAGS)" $(LIB_TB)/request_crossing_top.sv rtl/lib/bvm_request_crossing.sv \
	  rtl/lib/bvm_async_fifo.sv rtl/wrap/fpga/bvm_sync.sv $(abspath $(LIB_TB)/request_crossing_tb.cpp) \
	  -o request_crossing_tb >$(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

LIB_VERILATOR_TESTS := async_fifo/async_fifo_tb record_fifo/record_fifo_tb divider_verilator/divider_tb \
  request_crossing/request_crossing_tb

# Icarus tests: name, top module, sources, defines
define lib_icarus
	@mkdir -p $(LIB_BUILD)/icarus
	@echo "lib-test: $(1) (Icarus)"
	@rm -f $(LIB_BUILD)/icarus/$(1).vvp
	@$(LIB_ICARUS) $(4) -o $(LIB_BUILD)/icarus/$(1).vvp -s $(2) $(3) 2>&1 | { grep -v "sorry: constant selects" || true; }
	@timeout 120 vvp -n $(LIB_BUILD)/icarus/$(1).vvp >$(LIB_BUILD)/icarus/$(1).log 2>&1; \
	  status=$$?; grep -v '^case\|\$$finish called' $(LIB_BUILD)/icarus/$(1).log; \
	  test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(LIB_BUILD)/icarus/$(1).log
endef

lib-test: $(addprefix $(LIB_BUILD)/,$(LIB_VERILATOR_TESTS))
	@echo "lib-test: async FIFO (Verilator)"
	@timeout 120 $(LIB_BUILD)/async_fifo/async_fifo_tb
	@echo "lib-test: record FIFO (Verilator)"
	@timeout 120 $(LIB_BUILD)/record_fifo/record_fifo_tb
	@echo "lib-test: read-back request crossing (Verilator)"
	@timeout 120 $(LIB_BUILD)/request_crossing/request_crossing_tb
	@echo "lib-test: clock divider, ASIC view (Verilator)"
	@timeout 120 $(LIB_BUILD)/divider_verilator/divider_tb >$(LIB_BUILD)/divider_verilator/run.log 2>&1; \
	  status=$$?; grep -v '^- \|^case' $(LIB_BUILD)/divider_verilator/run.log; test $$status -eq 0
	$(call lib_icarus,wrap_fpga,wrap_tb,$(LIB_TB)/wrap_tb.sv $(LIB_WRAP_FPGA),)
	$(call lib_icarus,wrap_asic,wrap_tb,$(LIB_TB)/wrap_tb.sv $(LIB_WRAP_ASIC),)
	$(call lib_icarus,divider_fpga,divider_tb,$(LIB_TB)/divider_tb.sv $(LIB_WRAP_FPGA),)
	$(call lib_icarus,divider_asic,divider_tb,$(LIB_TB)/divider_tb.sv $(LIB_WRAP_ASIC),-DASIC_VIEW)
	$(call lib_icarus,bundle,bundle_tb,$(LIB_TB)/bundle_tb.sv rtl/lib/bvm_toggle_bundle.sv rtl/lib/bvm_snapshot.sv rtl/wrap/fpga/bvm_sync.sv,)
	$(call lib_icarus,reset_ctrl,reset_ctrl_tb,$(LIB_TB)/reset_ctrl_tb.sv rtl/lib/bvm_reset_ctrl.sv rtl/lib/bvm_reset_sync.sv rtl/wrap/fpga/bvm_sync.sv,)

# Each planted fault must make its test fail
LIB_PLANTS := \
  async_fifo:async_fifo_tb:BVM_PLANT_FIFO_NO_READ_ECHO \
  async_fifo:async_fifo_tb:BVM_PLANT_FIFO_LATE_OPEN \
  record_fifo:record_fifo_tb:BVM_PLANT_RECORD_JUMP \
  record_fifo:record_fifo_tb:BVM_PLANT_RECORD_EARLY_PUBLISH \
  record_fifo:record_fifo_tb:BVM_PLANT_RECORD_SHORT_SPACE \
  record_fifo:record_fifo_tb:BVM_PLANT_RECORD_ROOM_READ \
  record_fifo:record_fifo_tb:BVM_PLANT_RECORD_SLOW_READ \
  request_crossing:request_crossing_tb:BVM_PLANT_REQUEST_NO_DELAY \
  request_crossing:request_crossing_tb:BVM_PLANT_REQUEST_NO_COPY \
  divider_verilator:divider_tb:BVM_PLANT_DIVIDER_FLOP

lib-test-planted:
	@for plant in $(LIB_PLANTS); do \
	  test=$${plant%%:*}; rest=$${plant#*:}; bin=$${rest%%:*}; define=$${rest#*:}; \
	  dir=$(LIB_BUILD)/$$test-$$define; \
	  echo "lib-test-planted: $$test with $$define"; \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) BUILD=$(BUILD) LIB_VARIANT=-$$define \
	    LIB_DEFINES=-D$$define $$dir/$$bin || exit 1; \
	  if timeout 120 $$dir/$$bin >$$dir/run.log 2>&1; then \
	    echo "lib-test-planted: $$define was not caught"; exit 1; \
	  fi; \
	  grep -E "passed, [0-9]+ failed|Assertion failed" $$dir/run.log | tail -1; \
	done
	@for define in BVM_PLANT_BUNDLE_NO_RESEND; do \
	  echo "lib-test-planted: bundle with $$define"; \
	  $(LIB_ICARUS) -D$$define -o $(LIB_BUILD)/icarus/bundle_$$define.vvp -s bundle_tb $(LIB_TB)/bundle_tb.sv \
	    rtl/lib/bvm_toggle_bundle.sv rtl/lib/bvm_snapshot.sv rtl/wrap/fpga/bvm_sync.sv 2>&1 | { grep -v "sorry" || true; }; \
	  if timeout 120 vvp -n $(LIB_BUILD)/icarus/bundle_$$define.vvp >$(LIB_BUILD)/icarus/bundle_$$define.log 2>&1; then \
	    echo "lib-test-planted: $$define was not caught"; exit 1; \
	  else grep "passed, .* failed" $(LIB_BUILD)/icarus/bundle_$$define.log; fi; \
	done
	@for define in BVM_PLANT_RESET_NO_WARN; do \
	  echo "lib-test-planted: reset_ctrl with $$define"; \
	  $(LIB_ICARUS) -D$$define -o $(LIB_BUILD)/icarus/reset_ctrl_$$define.vvp -s reset_ctrl_tb $(LIB_TB)/reset_ctrl_tb.sv \
	    rtl/lib/bvm_reset_ctrl.sv rtl/lib/bvm_reset_sync.sv rtl/wrap/fpga/bvm_sync.sv 2>&1 | { grep -v "sorry" || true; }; \
	  if timeout 120 vvp -n $(LIB_BUILD)/icarus/reset_ctrl_$$define.vvp >$(LIB_BUILD)/icarus/reset_ctrl_$$define.log 2>&1; then \
	    echo "lib-test-planted: $$define was not caught"; exit 1; \
	  else grep "passed, .* failed" $(LIB_BUILD)/icarus/reset_ctrl_$$define.log; fi; \
	done

# Formal proofs with PDR, one target each so that make -j runs them side by
# side; planted tasks expect a failure, and sby returns non-zero for any
# other outcome, an undecided proof included
LIB_PROOFS := async_fifo record_fifo request_crossing

lib-formal: $(addprefix lib-formal-,$(LIB_PROOFS))

lib-formal-%:
	@mkdir -p $(LIB_BUILD)/formal
	@echo "lib-formal: $*"
	@(cd formal/lib && timeout 1500 sby -f -j 4 --prefix $(abspath $(LIB_BUILD))/formal/$* $*.sby \
	    >$(abspath $(LIB_BUILD))/formal/$*.log 2>&1); status=$$?; \
	  grep -E "DONE \(" $(LIB_BUILD)/formal/$*.log | sed 's/.*formal\//  /'; \
	  test $$status -eq 0 || { echo "lib-formal: $* failed (status $$status)"; exit 1; }

# EBR mapping: top, sources, parameters and the expected DP16KD count
LIB_EBR_CASES := \
  bvm_sram_1r1w:rtl/wrap/fpga/bvm_sram_1r1w.sv:-GWIDTH=150,-GDEPTH=1920:17 \
  bvm_sram_1r1w:rtl/wrap/fpga/bvm_sram_1r1w.sv:-GWIDTH=128,-GDEPTH=1920:15 \
  bvm_sram_1r1w:rtl/wrap/fpga/bvm_sram_1r1w.sv:-GWIDTH=150,-GDEPTH=960:9 \
  bvm_sram_1r1w:rtl/wrap/fpga/bvm_sram_1r1w.sv:-GWIDTH=128,-GDEPTH=960:8 \
  bvm_sram_2p:rtl/wrap/fpga/bvm_sram_2p.sv:-GWIDTH=36,-GDEPTH=1024:2 \
  bvm_async_fifo:rtl/lib/bvm_async_fifo.sv,rtl/wrap/fpga/bvm_sync.sv:-GWIDTH=36,-GDEPTH_LOG2=10:2 \
  bvm_record_fifo:rtl/lib/bvm_record_fifo.sv,rtl/lib/bvm_reset_sync.sv,rtl/wrap/fpga/bvm_sync.sv:-GDEPTH_LOG2=13:16

lib-synth:
	@mkdir -p $(LIB_BUILD)/synth
	@for c in $(LIB_EBR_CASES); do \
	  top=$${c%%:*}; rest=$${c#*:}; files=$${rest%%:*}; rest=$${rest#*:}; \
	  params=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$$top$$(echo $$params | tr -d 'G=-' | tr ',' '_'); \
	  yosys -q -p "read_slang $$(echo $$files | tr ',' ' ') $$(echo $$params | sed 's/-G/-G /g; s/,/ /g') --top $$top; \
	    synth_ecp5 -top $$top; tee -q -o $(LIB_BUILD)/synth/$$name.txt stat" >/dev/null || exit 1; \
	  got=$$(awk '$$2 == "DP16KD" {print $$1}' $(LIB_BUILD)/synth/$$name.txt); \
	  echo "lib-synth: $$top $$params maps to $${got:-no} DP16KD, expected $$expect"; \
	  test "$$got" = "$$expect" || exit 1; \
	done

# Out-of-context place and route of the two FIFOs, outside CI
.PHONY: lib-ooc

lib-ooc:
	@mkdir -p $(LIB_BUILD)/ooc
	yosys -q -l $(LIB_BUILD)/ooc/async_fifo_yosys.log -p "read_slang rtl/wrap/fpga/bvm_sync.sv rtl/lib/bvm_async_fifo.sv \
	  -G WIDTH=36 -G DEPTH_LOG2=10 --top bvm_async_fifo; synth_ecp5 -top bvm_async_fifo -json $(LIB_BUILD)/ooc/async_fifo.json"
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 200 --placer static \
	  --json $(LIB_BUILD)/ooc/async_fifo.json --log $(LIB_BUILD)/ooc/async_fifo_pnr.log >/dev/null 2>&1
	yosys -q -l $(LIB_BUILD)/ooc/record_fifo_yosys.log -p "read_slang rtl/wrap/fpga/bvm_sync.sv rtl/lib/bvm_reset_sync.sv \
	  rtl/lib/bvm_record_fifo.sv --top bvm_record_fifo; synth_ecp5 -top bvm_record_fifo -json $(LIB_BUILD)/ooc/record_fifo.json"
	printf 'ctx.addClock("wr_clk", 67)\nctx.addClock("rd_clk", 133)\n' >$(LIB_BUILD)/ooc/record_fifo_clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --placer static \
	  --pre-pack $(LIB_BUILD)/ooc/record_fifo_clocks.py \
	  --json $(LIB_BUILD)/ooc/record_fifo.json --log $(LIB_BUILD)/ooc/record_fifo_pnr.log >/dev/null 2>&1
	@for unit in async_fifo record_fifo; do grep -H "Max frequency" $(LIB_BUILD)/ooc/$${unit}_pnr.log | tail -2; done
