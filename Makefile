# vilaine-bvm build and test

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all test release model-release release-flow clean planted-bugs docs-check

all: test

include $(sort $(wildcard mk/*.mk))

# CI suite, short frames
test: lint model-test model-test-mutants lib-test lib-formal slot-test capture-test sdram-test usb-test host-test \
      trace-lint trace-test trace-synth block-test top-test four-state flow-test routed-selftest docs-check synth pack \
      planted-bugs
	@echo "CI suite finished"

# Full-size runs, outside CI. Every run goes ahead when another fails, and the
# release report then reads each run's log and fails on any miss.
RELEASE_RUNS := model-release block-test-full top-test-full top-test-clip release-flow coverage gate-smoke \
                four-state pin-smoke

release:
	-$(MAKE) --no-print-directory -k $(RELEASE_RUNS)
	$(MAKE) --no-print-directory release-report

model-release:
	@mkdir -p $(BUILD)/release
	@{ $(MAKE) --no-print-directory model; echo $$? > $(BUILD)/release/model.rc; } 2>&1 | tee $(BUILD)/release/model.log
	@exit $$(cat $(BUILD)/release/model.rc)

release-flow: pnr-release
	$(MAKE) --no-print-directory bitstream

clean:
	rm -rf $(BUILD)/*

# Planted bugs, each must be caught by its check
planted-bugs:
	$(PYTHON) tools/mutate.py run --work $(BUILD)/bugs

# Documents parse without a warning
docs-check:
	$(PYTHON) tools/check_docs.py
