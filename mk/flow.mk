# Synthesis, place and route, bitstream and constraints check

BUILD ?= build
PYTHON ?= python3
FLOW_BUILD := $(BUILD)/flow
SEED ?= 2
SEEDS ?= 1 2 3 4

FLOW_RTL := $(sort $(shell find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' 2>/dev/null)) \
	$(sort $(wildcard rtl/wrap/*.sv))
FLOW_NETLIST := $(FLOW_BUILD)/bvm_top.json

# Out-of-context targets, about a third above each unit's clock
OOC_MHZ_bvm_capture := 198
OOC_MHZ_bvm_video_monitor := 198
OOC_MHZ_bvm_sdram_ctrl := 178
OOC_MHZ_bvm_speed_bridge := 178
OOC_MHZ_bvm_usb_bridge := 133
OOC_MHZ_bvm_block := 67
OOC_MHZ_bvm_fpga_regs := 67
OOC_MHZ ?= $(OOC_MHZ_$*)

.PHONY: synth pack pnr pnr-seeds pnr-release bitstream io-budget io-budget-selftest constraints-check constraints-check-test pnr-report-test flow-test

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) flow/ecp5_prims.sv flow/synth.sh
	flow/synth.sh $(FLOW_BUILD)

pack: $(FLOW_NETLIST) constr/bvm_top.lpf
	flow/pnr.sh $(FLOW_NETLIST) $(FLOW_BUILD)/pack 0 --pack-only

pnr: pnr-seed-$(SEED)

pnr-seeds: $(addprefix pnr-seed-,$(SEEDS))

# Run one seed; separate targets so that make -j runs seeds in parallel. The
# report runs even after a failed nextpnr, and the target then still fails.
pnr-seed-%: $(FLOW_NETLIST) constr/bvm_top.lpf flow/place_regions.py
	status=0; \
	flow/pnr.sh $(FLOW_NETLIST) $(FLOW_BUILD)/seed-$* $* || status=$$?; \
	$(PYTHON) tools/pnr_report.py --summary $(FLOW_BUILD)/seed-$*/summary.txt \
		--netlist $(FLOW_BUILD)/seed-$*/routed.json \
		$(FLOW_BUILD)/seed-$*/pnr.log $(FLOW_BUILD)/seed-$*/report.json || status=1; \
	$(PYTHON) tools/placement_png.py --netlist $(FLOW_BUILD)/seed-$*/routed.json \
		$(FLOW_BUILD)/seed-$*/placed.svg $(FLOW_BUILD)/seed-$*/placed.png || status=1; \
	exit $$status

# Release place and route: every seed runs and is reported, and only a failure of the
# committed seed stops the release here. The release report judges the other seeds.
pnr-release: $(FLOW_NETLIST)
	-$(MAKE) --no-print-directory -k -j $(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS))
	@for seed in $(SEEDS); do \
	    summary=$(FLOW_BUILD)/seed-$$seed/summary.txt; \
	    if [ ! -s $$summary ]; then echo "pnr-release: seed $$seed: no summary"; \
	    elif grep -q FAIL $$summary; then echo "pnr-release: seed $$seed: FAIL, $$(grep -m1 '^FAIL' $$summary)"; \
	    else echo "pnr-release: seed $$seed: every clock met"; fi; \
	done
	@test -s $(FLOW_BUILD)/seed-$(SEED)/summary.txt || { echo "pnr-release: no summary for the committed seed $(SEED)"; exit 1; }
	@! grep -q FAIL $(FLOW_BUILD)/seed-$(SEED)/summary.txt || { echo "pnr-release: the committed seed $(SEED) failed"; exit 1; }

bitstream: pnr
	flow/bitstream.sh $(FLOW_BUILD)/seed-$(SEED)/bvm_top.config $(FLOW_BUILD)/bvm_top.bit

# Time one unit alone, for example make ooc-bvm_capture or make ooc-bvm_minmax15 OOC_MHZ=80
ooc-%: $(FLOW_RTL) flow/ecp5_prims.sv flow/ooc.sh
	@test -n "$(OOC_MHZ)" || { echo "ooc-$*: no target frequency, set OOC_MHZ"; exit 1; }
	status=0; \
	flow/ooc.sh $* $(OOC_MHZ) $(FLOW_BUILD)/ooc-$* $(FLOW_RTL) || status=$$?; \
	$(PYTHON) tools/pnr_report.py --ooc --summary $(FLOW_BUILD)/ooc-$*/summary.txt \
		$(FLOW_BUILD)/ooc-$*/pnr.log $(FLOW_BUILD)/ooc-$*/report.json || status=1; \
	exit $$status

constraints-check:
	$(PYTHON) tools/check_constraints.py

constraints-check-test:
	$(PYTHON) tools/test_check_constraints.py

pnr-report-test:
	$(PYTHON) tools/test_pnr_report.py

# I/O budgets recomputed from the device database and the assumed external figures
io-budget:
	$(PYTHON) tools/io_budget.py

io-budget-selftest:
	$(PYTHON) tools/io_budget.py --selftest

flow-test: constraints-check constraints-check-test pnr-report-test io-budget io-budget-selftest
