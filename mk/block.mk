# Banding-visibility block

BUILD ?= build
BLOCK_BUILD := $(BUILD)/block

BLOCK_RTL := $(wildcard rtl/block/*.sv)
BLOCK_WAIVERS := rtl/block/bvm_block.vlt
BLOCK_WRAP_FPGA := $(wildcard rtl/wrap/fpga/*.sv)
BLOCK_WRAP_ASIC := $(wildcard rtl/wrap/asic/*.sv)

.PHONY: block-lint block-smoke block-smoke-asic block-smoke-scales block-smoke-planted block-xcheck block-ooc block-ooc-seeds block-area \
        block-growth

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

block-ooc: block-ooc-seed-1

# Run four seeds side by side with make -j4, as nextpnr uses one core
BLOCK_OOC_SEEDS := 1 2 3 4

block-ooc-seeds: $(addprefix block-ooc-seed-,$(BLOCK_OOC_SEEDS))
	@for seed in $(BLOCK_OOC_SEEDS); do \
	  printf "seed %s: " $$seed; grep -E "Max frequency for clock" $(BLOCK_OOC)/seed-$$seed/nextpnr.log | tail -1; \
	done

block-ooc-seed-%: $(BLOCK_OOC)/bvm_block.json
	@mkdir -p $(BLOCK_OOC)/seed-$*
	nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --freq 67 --placer static --seed $* \
	  --json $< --report $(BLOCK_OOC)/seed-$*/report.json --log $(BLOCK_OOC)/seed-$*/nextpnr.log
	@grep -E "Max frequency|Total (LUT4|DFF)|DP16KD|MULT18X18D" $(BLOCK_OOC)/seed-$*/nextpnr.log | tail -12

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

# Synthesize the block with its hierarchy kept, then sum each unit over its instances
BLOCK_AREA := $(BLOCK_BUILD)/area
BLOCK_BASE := $(BLOCK_BUILD)/base-1.2
BLOCK_BASE_COMMIT := c8af07e
BLOCK_BASE_FILES = $(shell git ls-tree --name-only $(BLOCK_BASE_COMMIT) rtl/block/ rtl/wrap/fpga/ | grep '\.sv$$')
GROWTH_LIMIT ?= 10

$(BLOCK_AREA)/stat.txt: $(BLOCK_RTL) $(BLOCK_WRAP_FPGA)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang --keep-hierarchy $(BLOCK_RTL) $(BLOCK_WRAP_FPGA) --top bvm_block; \
	  synth_ecp5 -nowidelut -noflatten -top bvm_block; tee -q -o $@ stat"

# Take the release 1.2 sources from git into the build folder, never into the tree
$(BLOCK_BASE)/stat.txt:
	@rm -rf $(@D) && mkdir -p $(@D)/rtl/block $(@D)/rtl/wrap/fpga
	@for file in $(BLOCK_BASE_FILES); do git show $(BLOCK_BASE_COMMIT):$$file > $(@D)/$$file || exit 1; done
	yosys -q -l $(@D)/yosys.log -p "read_slang --keep-hierarchy $(addprefix $(@D)/,$(BLOCK_BASE_FILES)) --top bvm_block; \
	  synth_ecp5 -nowidelut -noflatten -top bvm_block; tee -q -o $@.part stat"
	@mv $@.part $@

# Print LUT4 (a CCU2C counts as two), FF, EBR and MULT18X18D of each unit of one synthesis
BLOCK_UNITS_AWK = \
  function unit_of(name) { \
    if (name ~ /u_decim/) return "decimator stages"; \
    if (name ~ /\.u_pipe/) return "scale pipelines"; \
    if (name ~ /\.u_engine|\.u_table/) return "score engines"; \
    if (name ~ /\.u_pool(\.|$$)/) return "pooling units"; \
    if (name ~ /u_regs/) return "register file"; \
    if (name ~ /u_frame/) return "frame control"; \
    if (name ~ /u_writer/) return "record writer"; \
    return "divider and glue"; } \
  /^=== design hierarchy/ { done = 1 } \
  /^=== / && !done { unit = unit_of($$2); sections++; next } \
  done { next } \
  $$2 == "LUT4" { figure[unit, 1] += $$1 } \
  $$2 == "CCU2C" { figure[unit, 1] += 2 * $$1 } \
  $$2 == "TRELLIS_FF" { figure[unit, 2] += $$1 } \
  $$2 == "DP16KD" { figure[unit, 3] += $$1 } \
  $$2 == "MULT18X18D" { figure[unit, 4] += $$1 }

BLOCK_UNIT_LIST := decimator stages|scale pipelines|score engines|pooling units|register file|frame control|record writer|divider and glue

block-area: $(BLOCK_AREA)/stat.txt
	@awk '$(BLOCK_UNITS_AWK) \
	  END { if (sections == 0) { print "block-area: no module found in $<"; exit 1 } \
	    printf "%-18s %7s %7s %5s %5s\n", "unit", "LUT4", "FF", "EBR", "MULT"; \
	    n = split("$(BLOCK_UNIT_LIST)", units, "|"); \
	    for (i = 1; i <= n; i++) { \
	      printf "%-18s %7d %7d %5d %5d\n", units[i], figure[units[i], 1], figure[units[i], 2], \
	        figure[units[i], 3], figure[units[i], 4]; \
	      for (k = 1; k <= 4; k++) total[k] += figure[units[i], k] } \
	    printf "%-18s %7d %7d %5d %5d\n", "block", total[1], total[2], total[3], total[4] }' $<

# Compare every unit with release 1.2: no figure may grow by more than GROWTH_LIMIT percent and the
# block may gain no EBR. Divider and glue is shown but not judged, as it is no unit of its own.
block-growth: $(BLOCK_AREA)/stat.txt $(BLOCK_BASE)/stat.txt
	@awk 'FNR == 1 { if (file == 1) { for (key in figure) before[key] = figure[key]; delete figure; \
	      before_sections = sections } file++; done = 0; sections = 0 } \
	  $(BLOCK_UNITS_AWK) \
	  END { if (before_sections == 0 || sections == 0) { print "block-growth: a synthesis report has no module"; \
	      print "0 passed, 1 failed"; exit 1 } \
	    n = split("$(BLOCK_UNIT_LIST)", units, "|"); split("LUT4 FF EBR MULT", names, " "); \
	    printf "%-18s %-5s %8s %8s %8s\n", "unit", "", "1.2", "2.0", "growth"; \
	    for (i = 1; i <= n; i++) for (k = 1; k <= 4; k++) { \
	      old = before[units[i], k]; new = figure[units[i], k]; total_old[k] += old; total_new[k] += new; \
	      growth = old ? 100 * (new - old) / old : (new ? 100 : 0); \
	      judged = units[i] != "divider and glue"; \
	      ok = !judged || growth <= $(GROWTH_LIMIT); \
	      printf "%-18s %-5s %8d %8d %7.1f%% %s\n", units[i], names[k], old, new, growth, \
	        judged ? (ok ? "ok" : "OVER") : ""; \
	      if (judged) { if (ok) passed++; else failed++ } } \
	    for (k = 1; k <= 4; k++) printf "%-18s %-5s %8d %8d\n", "block", names[k], total_old[k], total_new[k]; \
	    if (total_new[3] > total_old[3]) { print "block-growth: the block gains EBR"; failed++ } else passed++; \
	    printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }' $(BLOCK_BASE)/stat.txt $(BLOCK_AREA)/stat.txt
