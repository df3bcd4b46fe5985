# Phase stepper against the PLL model

BUILD ?= build
PHASE_BUILD := $(BUILD)/phase
PHASE_RTL := $(firstword $(wildcard rtl/fpga/bvm_phase_stepper.sv rtl/fpga/*/bvm_phase_stepper.sv))
PHASE_LIB := $(wildcard rtl/wrap/fpga/bvm_sync.sv)
PHASE_TB := tb/unit/phase/phase_tb.sv tb/unit/phase/phase_checker.sv tb/pins/ehxplll_model.sv tb/pins/lag_probe.sv
PHASE_ICARUS := iverilog -g2012 -s phase_tb

# Planted faults of the reference stepper and of the PLL model, and the check that must catch each
PHASE_PLANTS := count_early:applied feedback:select no_ack:self-refresh long_way:direction direction:applied \
                late_select:PLL notice_late:notice notice_stuck:notice drop_write:target \
                no_ack_fall:handshake stall:progress unknown_dir:unknown +pll_frozen_phase:lag

.PHONY: phase-lint phase-test phase-test-plants

phase-lint:
	@test -n "$(PHASE_RTL)" || { echo "phase-lint: bvm_phase_stepper.sv not found under rtl/fpga"; exit 1; }
	@echo "phase-lint: $(PHASE_RTL)"
	verilator --lint-only --quiet -Wall --top-module bvm_phase_stepper $(PHASE_RTL) $(PHASE_LIB)
	verilator --lint-only --quiet -Wall --top-module bvm_phase_stepper -GSELF_REFRESH=1 -GPERIOD_STEPS=48 $(PHASE_RTL) $(PHASE_LIB)

# Both instances of bvm_phase_stepper, directed cases then random writes and board resets
PHASE_SEED ?= 1

phase-test: phase-lint
	@mkdir -p $(PHASE_BUILD)
	$(PHASE_ICARUS) -o $(PHASE_BUILD)/phase.vvp $(PHASE_TB) $(PHASE_RTL) $(PHASE_LIB)
	@{ timeout 600 stdbuf -oL vvp -n $(PHASE_BUILD)/phase.vvp +seed=$(PHASE_SEED); echo $$? > $(PHASE_BUILD)/phase.rc; } 2>&1 \
	    | tee $(PHASE_BUILD)/phase.log | grep -v 'finish called'
	@test "$$(cat $(PHASE_BUILD)/phase.rc)" = 0 && grep -q '^[0-9]* passed, 0 failed$$' $(PHASE_BUILD)/phase.log

# The behavioural stepper passes, and each of its planted faults fails the bench on its own check
phase-test-plants:
	@mkdir -p $(PHASE_BUILD)/plants
	$(PHASE_ICARUS) -DREFERENCE_STEPPER -o $(PHASE_BUILD)/plants/reference.vvp $(PHASE_TB) tb/unit/phase/stepper_reference.sv
	@caught=0; missed=0; \
	if timeout 600 vvp -n $(PHASE_BUILD)/plants/reference.vvp > $(PHASE_BUILD)/plants/clean.log 2>&1 && \
	    grep -q '^[0-9]* passed, 0 failed$$' $(PHASE_BUILD)/plants/clean.log; then \
	    echo "phase-test-plants: reference stepper passes, $$(grep '^[0-9]* passed' $(PHASE_BUILD)/plants/clean.log)"; \
	    caught=$$((caught + 1)); \
	else \
	    echo "phase-test-plants: reference stepper FAILED, log $(PHASE_BUILD)/plants/clean.log"; \
	    missed=$$((missed + 1)); \
	fi; \
	for entry in $(PHASE_PLANTS); do \
	    plant=$${entry%%:*}; check=$${entry#*:}; \
	    case $$plant in +*) argument=$$plant; plant=$${plant#+};; *) argument=+plant=$$plant;; esac; \
	    log=$(PHASE_BUILD)/plants/$$plant.log; \
	    timeout 600 vvp -n $(PHASE_BUILD)/plants/reference.vvp +writes=60 $$argument > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "FAIL $$check" $$log; then \
	        echo "phase-test-plants: $$plant caught, $$(grep -m1 "FAIL $$check" $$log)"; \
	        caught=$$((caught + 1)); \
	    else \
	        echo "phase-test-plants: $$plant NOT caught by the $$check check, log $$log"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0
