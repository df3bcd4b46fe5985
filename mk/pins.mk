# Pin-level smoke test of bvm_top in Icarus

BUILD ?= build
PINS_BUILD := $(BUILD)/pins

.PHONY: pin-smoke pin-smoke-selftest

# One short frame through the pins, about four minutes
pin-smoke:
	@mkdir -p $(PINS_BUILD)/smoke
	@{ tb/pins/run_pin_smoke.sh $(PINS_BUILD)/smoke; echo $$? > $(PINS_BUILD)/smoke/status; } 2>&1 \
	    | tee $(PINS_BUILD)/pin-smoke.log
	@exit $$(cat $(PINS_BUILD)/smoke/status)

# A system PLL that never locks, an unknown WR# at the pins, a pin clock step outside
# self-refresh, and PLL models whose steps move no edge
pin-smoke-selftest:
	tb/pins/run_pin_smoke.sh $(PINS_BUILD)/selftest selftest
