# Banding-visibility block

BUILD ?= build
BLOCK_BUILD := $(BUILD)/block

BLOCK_RTL := $(wildcard rtl/block/*.sv)
BLOCK_WAIVERS := rtl/block/bvm_block.vlt
BLOCK_WRAP_FPGA := $(wildcard rtl/wrap/fpga/*.sv)
BLOCK_WRAP_ASIC := $(wildcard rtl/wrap/asic/*.sv)

.PHONY: block-lint block-smoke block-smoke-asic block-smoke-scales block-smoke-planted block-xcheck block-ooc block-area

# Lint in both wrapper views
block-lint:
	@echo "block-lint: FPGA wrapper view"
	verilator --lint-only -Wall --top-module bvm_block $(BLOCK_WAIVERS) $(BLOCK_RTL) $(BLOCK_WRAP_FPGA)
	@echo "block-lint: ASIC wrapper view"
	@test -n "$(BLOCK_WRAP_ASIC)" || { echo "block-lint: no ASIC wrapper sources in rtl/wrap/asic"; exit 1; }
	verilator --lint-only -Wall --top-module bvm_block $(BLOCK_WAIVERS) $(BLOCK_RTL) $(BLOCK_WRAP_ASIC)

# Build one smoke test binary per wrapper view
BLOCK_SMOKE_SRC := tb/unit/block_smoke/block_smoke.cpp

$(BLOCK_BUILD)/smoke-%/Vbvm_block: $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) $(BLOCK_WRAP_ASIC) $(BLOCK_SMOKE_SRC) $(BLOCK_WAIVERS)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_block -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O2" $(BLOCK_WAIVERS) $(BLOCK_RTL) $(wildcard rtl/wrap/$*/*.sv) \
	  $(abspath $(BLOCK_SMOKE_SRC)) -o Vbvm_block >$(@D)/build.log

block-smoke: $(BLOCK_BUILD)/smoke-fpga/Vbvm_block
	@echo "block-smoke: FPGA wrapper view"
	$(BLOCK_BUILD)/smoke-fpga/Vbvm_block full

block-smoke-asic: $(BLOCK_BUILD)/smoke-asic/Vbvm_block
	@echo "block-smoke: ASIC wrapper view"
	$(BLOCK_BUILD)/smoke-asic/Vbvm_block full

# Run one scale alone at each scale index, fed on its own phase
BLOCK_SCALE_SRC := tb/unit/block_smoke/scale_smoke.cpp
BLOCK_SCALES := 0 1 2 3 4

$(BLOCK_BUILD)/scale-%/Vbvm_scale: $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) $(BLOCK_SCALE_SRC) $(BLOCK_WAIVERS)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_scale -GSCALE=$* -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O2 -DSCALE=$*" $(BLOCK_WAIVERS) $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) \
	  $(abspath $(BLOCK_SCALE_SRC)) -o Vbvm_scale >$(@D)/build.log

block-smoke-scales: $(foreach scale,$(BLOCK_SCALES),$(BLOCK_BUILD)/scale-$(scale)/Vbvm_scale)
	@for scale in $(BLOCK_SCALES); do $(BLOCK_BUILD)/scale-$$scale/Vbvm_scale || exit 1; done

# Look for unknown outputs after reset in Icarus
BLOCK_XCHECK_SRC := tb/unit/block_smoke/block_xcheck.sv

block-xcheck:
	@mkdir -p $(BLOCK_BUILD)/icarus
	@for view in fpga asic; do \
	  echo "block-xcheck: $$view wrapper view"; \
	  rm -f $(BLOCK_BUILD)/icarus/xcheck-$$view.vvp; \
	  iverilog -g2012 -o $(BLOCK_BUILD)/icarus/xcheck-$$view.vvp -s block_xcheck $(BLOCK_XCHECK_SRC) $(BLOCK_RTL) \
	    rtl/wrap/$$view/*.sv 2>&1 | { grep -v "sorry: constant selects" || true; }; \
	  vvp -n $(BLOCK_BUILD)/icarus/xcheck-$$view.vvp || exit 1; \
	done

# Time the block alone, a third above the 50 MHz clock
BLOCK_OOC := $(BLOCK_BUILD)/ooc

$(BLOCK_OOC)/bvm_block.json: $(BLOCK_RTL) $(BLOCK_WRAP_FPGA)
	@mkdir -p $(@D)
	yosys -q -l $(BLOCK_OOC)/yosys.log -p "read_slang $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) --top bvm_block; \
	  synth_ecp5 -nowidelut -top bvm_block -json $@; tee -o $(BLOCK_OOC)/utilization.txt stat"

block-ooc: $(BLOCK_OOC)/bvm_block.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 67 --placer static \
	  --json $< --report $(BLOCK_OOC)/report.json --log $(BLOCK_OOC)/nextpnr.log
	@grep -E "Max frequency|Total (LUT4|DFF)|DP16KD|MULT18X18D" $(BLOCK_OOC)/nextpnr.log | tail -12

# Plant one fault in each copy of the RTL and require a failing check
BLOCK_PLANTED := $(BLOCK_BUILD)/planted

block-smoke-planted:
	@rm -rf $(BLOCK_PLANTED) && mkdir -p $(BLOCK_PLANTED)
	@for fault in hit3 hit5 leave window collide fillend bank disable vclamp hclamp queue; do \
	  dir=$(BLOCK_PLANTED)/$$fault; mkdir -p $$dir/rtl; cp rtl/block/*.sv rtl/block/*.vlt $$dir/rtl/; \
	  case $$fault in \
	    hit3)   sed -i 's/p2_hit3 <= p2_valid \&\&/p2_hit3 <= 1'"'"'b0 \&\&/' $$dir/rtl/bvm_pool.sv ;; \
	    hit5)   sed -i 's/p2_hit5 <= p4_valid \&\&/p2_hit5 <= 1'"'"'b0 \&\&/' $$dir/rtl/bvm_pool.sv ;; \
	    leave)  sed -i 's/if (s3_row_sub \&\& leaving_bin/if (1'"'"'b0 \&\& leaving_bin/' $$dir/rtl/bvm_scale_pipe.sv ;; \
	    window) sed -i 's/s1_col_sub <= (cur_x >= 11'"'"'d15)/s1_col_sub <= (cur_x >= 11'"'"'d14)/' $$dir/rtl/bvm_scale_pipe.sv ;; \
	    collide) sed -i 's/wire \[AW-1:0\] column_waddr = s4_x/wire [AW-1:0] column_waddr = s1_x/' $$dir/rtl/bvm_scale_pipe.sv ;; \
	    fillend) sed -i "s/if (entry == 10'd1023) busy <= 1'b0;/if (entry == 10'd1022) busy <= 1'b0;/" $$dir/rtl/bvm_block_regs.sv ;; \
	    bank)   sed -i 's/wire host_side = !is_active || fill;/wire host_side = !is_active;/' $$dir/rtl/bvm_contrast_table.sv ;; \
	    disable) sed -i 's/wire abandon = (state == ST_FRAME) \&\& (!enable ||/wire abandon = (state == ST_FRAME) \&\& (1'"'"'b0 ||/' $$dir/rtl/bvm_frame_ctrl.sv ;; \
	    vclamp) sed -i 's/wire v_bottom = last_row \&\& cur_y\[0\];/wire v_bottom = 1'"'"'b0;/' $$dir/rtl/bvm_decimator.sv ;; \
	    hclamp) sed -i 's/wire h_left = (cur_x == 11'"'"'d2);/wire h_left = 1'"'"'b0;/' $$dir/rtl/bvm_decimator.sv ;; \
	    queue)  sed -i 's/out_valid <= queue_ready;/out_valid <= queue_ready \&\& !out_valid;/; s/if (queue_ready) read_count/if (queue_ready \&\& !out_valid) read_count/' \
	              $$dir/rtl/bvm_decimator.sv ;; \
	  esac; \
	  if diff -q rtl/block $$dir/rtl >/dev/null; then \
	    echo "block-smoke-planted: fault $$fault did not apply"; exit 1; fi; \
	  echo "block-smoke-planted: building fault $$fault"; \
	  verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_block -Mdir $$dir/obj \
	    -CFLAGS "-std=c++17 -O2" $$dir/rtl/bvm_block.vlt $$dir/rtl/*.sv $(BLOCK_WRAP_FPGA) \
	    $(abspath $(BLOCK_SMOKE_SRC)) -o Vbvm_block >$$dir/build.log || exit 1; \
	  if $$dir/obj/Vbvm_block full >$$dir/run.log 2>&1; then \
	    echo "block-smoke-planted: fault $$fault was not caught"; exit 1; fi; \
	  echo "block-smoke-planted: fault $$fault caught, $$(grep -m1 -E '^[0-9]+ passed|Error' $$dir/run.log)"; \
	done
	@dir=$(BLOCK_PLANTED)/noreset; mkdir -p $$dir/rtl; cp rtl/block/*.sv $$dir/rtl/; \
	  sed -i '0,/res_valid <= 1.b0;/s//res_valid <= res_valid;/' $$dir/rtl/bvm_record_writer.sv; \
	  if cmp -s rtl/block/bvm_record_writer.sv $$dir/rtl/bvm_record_writer.sv; then \
	    echo "block-smoke-planted: fault noreset did not apply"; exit 1; fi; \
	  iverilog -g2012 -o $$dir/xcheck.vvp -s block_xcheck $(BLOCK_XCHECK_SRC) $$dir/rtl/*.sv $(BLOCK_WRAP_FPGA) 2>/dev/null || exit 1; \
	  if vvp -n $$dir/xcheck.vvp >$$dir/run.log 2>&1; then \
	    echo "block-smoke-planted: fault noreset was not caught"; exit 1; fi; \
	  echo "block-smoke-planted: fault noreset caught by the four-state check, $$(grep -E '^[0-9]+ passed' $$dir/run.log)"
	@dir=$(BLOCK_PLANTED)/nofill; mkdir -p $$dir/rtl; cp rtl/block/*.sv $$dir/rtl/; \
	  sed -i "s/assign fill_write\[k\] = busy \&\& !negative;/assign fill_write[k] = 1'b0;/" $$dir/rtl/bvm_block_regs.sv; \
	  if cmp -s rtl/block/bvm_block_regs.sv $$dir/rtl/bvm_block_regs.sv; then \
	    echo "block-smoke-planted: fault nofill did not apply"; exit 1; fi; \
	  iverilog -g2012 -o $$dir/xcheck.vvp -s block_xcheck $(BLOCK_XCHECK_SRC) $$dir/rtl/*.sv $(BLOCK_WRAP_FPGA) 2>/dev/null || exit 1; \
	  if vvp -n $$dir/xcheck.vvp >$$dir/run.log 2>&1; then \
	    echo "block-smoke-planted: fault nofill was not caught"; exit 1; fi; \
	  echo "block-smoke-planted: fault nofill caught by the four-state check, $$(grep -E '^[0-9]+ passed' $$dir/run.log)"

# Synthesize each unit alone and count a CCU2C as two LUT4
BLOCK_UNITS := bvm_decimator bvm_scale_pipe bvm_minmax15 bvm_score_engine bvm_contrast_table bvm_pool bvm_frame_ctrl bvm_block_regs bvm_record_writer

$(BLOCK_BUILD)/area/%.txt: $(BLOCK_RTL) $(BLOCK_WRAP_FPGA)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/$*.log -p "read_slang $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) --top $*; \
	  synth_ecp5 -nowidelut -top $*; tee -o $@ stat"

block-area: $(foreach unit,$(BLOCK_UNITS),$(BLOCK_BUILD)/area/$(unit).txt)
	@printf "%-20s %7s %7s %7s %7s\n" unit LUT4 FF EBR MULT
	@for unit in $(BLOCK_UNITS); do \
	  awk -v unit=$$unit '/^=== design hierarchy/{exit} / LUT4$$/{l+=$$1} / CCU2C$$/{c+=$$1} / TRELLIS_FF$$/{f+=$$1} \
	    / DP16KD$$/{e+=$$1} / MULT18X18D$$/{m+=$$1} \
	    END{printf "%-20s %7d %7d %7d %7d\n", unit, l+2*c, f, e, m}' $(BLOCK_BUILD)/area/$$unit.txt; \
	done
