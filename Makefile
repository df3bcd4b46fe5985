# vilaine-bvm build and test

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all test release clean planted-bugs docs-check

all: test

include $(sort $(wildcard mk/*.mk))

# CI suite, short frames
test: lint model-test model-test-mutants lib-test lib-formal slot-test capture-test sdram-test usb-test host-test \
      trace-lint trace-test trace-synth block-test top-test four-state flow-test routed-selftest docs-check synth pack \
      planted-bugs
	@echo "CI suite finished"

# Full-size runs, outside CI
release: model block-test-full top-test-full pnr-seeds coverage gate-smoke four-state bitstream release-report

clean:
	rm -rf $(BUILD)/*

# Planted bugs, each must be caught by its check
planted-bugs:
	$(PYTHON) tools/mutate.py run --work $(BUILD)/bugs

# Documents parse without a warning
docs-check:
	$(PYTHON) tools/check_docs.py
