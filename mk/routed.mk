# Checks of the routed designs: crossing delays and hold slack

BUILD ?= build
PYTHON ?= python3

# Seed folders to read, and where the results go. For a release run kept
# elsewhere, for example ROUTED_FLOW=/var/cache/vilaine-bvm/rel-e/build/flow
# ROUTED_OUT=build/routed/rel-e
ROUTED_FLOW ?= $(BUILD)/flow
ROUTED_OUT ?= $(ROUTED_FLOW)
ROUTED_SEEDS ?= $(or $(SEEDS),1 2 3 4)
ROUTED_DIRS = $(addprefix $(ROUTED_FLOW)/seed-,$(ROUTED_SEEDS))

.PHONY: crossing-check crossing-check-selftest hold-report hold-report-selftest routed-checks routed-selftest \
        routed-release

crossing-check:
	@status=0; for seed in $(ROUTED_SEEDS); do \
	    $(PYTHON) tools/crossing_delays.py --summary $(ROUTED_OUT)/seed-$$seed/crossings.txt \
	        $(ROUTED_FLOW)/seed-$$seed || status=1; \
	done; exit $$status

# The SDF of each seed is written from its routed.json by nextpnr, about two minutes a seed
hold-report:
	$(PYTHON) tools/hold_report.py --make-sdf --sdf-root $(ROUTED_OUT) --summary '$(ROUTED_OUT)/{seed}/hold.txt' \
	    $(ROUTED_DIRS)

routed-checks: crossing-check hold-report

# Planted faults on small designs, a few seconds
crossing-check-selftest:
	$(PYTHON) tools/crossing_delays.py --selftest

hold-report-selftest:
	$(PYTHON) tools/hold_report.py --selftest

routed-selftest: crossing-check-selftest hold-report-selftest

# The release report reads the summaries, so a failed check fails the report
# and not this step
routed-release:
	-@$(MAKE) --no-print-directory routed-checks

release-report: routed-release
