# vilaine-bvm build and test

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all test release release-tools model-release release-flow clean planted-bugs docs-check

all: test

include $(sort $(wildcard mk/*.mk))

# CI suite, short frames. Synthesis is the longest step, so it comes first
# and starts at once under make -j.
test: synth lint reset-survivors model-test model-test-mutants lib-test lib-formal usb-formal slot-test capture-test sdram-test unpacker-test hold-test \
      usb-test usb-test-plants phase-test phase-test-plants host-test trace-lint trace-test trace-synth block-test top-test top-test-signoff top-test-soak four-state \
      flow-test routed-selftest docs-check pack planted-bugs
	@echo "CI suite finished"

# Full-size runs, outside CI. Every run goes ahead when another fails, and the
# release report then reads each run's log and fails on any miss.
RELEASE_RUNS := model-release block-test-full top-test-full top-test-clip top-test-signoff-full top-test-session-full \
                top-test-long release-flow coverage gate-smoke four-state pin-smoke \
                top-test-finding20-continuous top-test-finding20-replay top-test-soak-release \
                top-test-calibrate-full sdram-test-full-array

# The model check runs first and alone, because its five-minute limit is wall
# time and the other runs would slow it down.
release: release-tools
	-$(MAKE) --no-print-directory model-release
	-$(MAKE) --no-print-directory -k $(filter-out model-release,$(RELEASE_RUNS))
	$(MAKE) --no-print-directory release-report

# Install what the full-size runs use beyond the chip tools, as .ci/run does
release-tools:
	@command -v rumur >/dev/null || { echo "release-tools: installing rumur"; \
	    apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }
	@command -v rumur >/dev/null || { echo "release-tools: rumur is missing and could not be installed"; exit 1; }
	@$(PYTHON) -c "import docutils" 2>/dev/null || $(PYTHON) -m pip install --quiet docutils
	@echo "release-tools: rumur $$(dpkg-query -W -f='$${Version}' rumur 2>/dev/null || echo unknown)"

model-release: release-tools
	@mkdir -p $(BUILD)/release
	@{ $(MAKE) --no-print-directory model; echo $$? > $(BUILD)/release/model.rc; } 2>&1 | tee $(BUILD)/release/model.log
	@exit $$(cat $(BUILD)/release/model.rc)

release-flow: pnr-release
	$(MAKE) --no-print-directory bitstream

clean:
	rm -rf $(BUILD)/*

# Planted bugs, each must be caught by its check. Each row is a target of its
# own, so that make -j runs the rows side by side.
PLANTED_TABLE := tests/cases/planted_bugs.tsv
PLANTED_ROWS := $(shell awk -F'\t' '$$1 ~ /^[0-9]+$$/ && $$8 != "equivalent" {print $$1}' $(PLANTED_TABLE))

planted-bugs: $(addprefix planted-bug-,$(PLANTED_ROWS))
	@test -n "$(PLANTED_ROWS)" || { echo "planted-bugs: no rows read from $(PLANTED_TABLE)"; echo "0 passed, 1 failed"; exit 1; }
	@caught=$$(cat $(foreach row,$(PLANTED_ROWS),$(BUILD)/bugs/row-$(row).log) | grep -c '^1 passed, 0 failed$$'); \
	echo "planted-bugs: $$caught of $(words $(PLANTED_ROWS)) rows caught"; \
	echo "$$caught passed, $$(($(words $(PLANTED_ROWS)) - caught)) failed"; \
	test $$caught -eq $(words $(PLANTED_ROWS))

planted-bug-%:
	@mkdir -p $(BUILD)/bugs && rm -f $(BUILD)/bugs/row-$*.rc
	@{ $(PYTHON) tools/mutate.py run --work $(BUILD)/bugs $*; echo $$? > $(BUILD)/bugs/row-$*.rc; } 2>&1 \
	    | tee $(BUILD)/bugs/row-$*.log
	@status=$$(cat $(BUILD)/bugs/row-$*.rc) && exit $$status

# Documents parse without a warning
docs-check:
	$(PYTHON) tools/check_docs.py
