# Fixed-point model, tools and block testbench

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include

MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_HEADERS := $(wildcard model/include/bvm/*.h)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_LIB := $(MODEL_BUILD)/libbvm_model.a
MODEL_TOOLS := $(MODEL_BUILD)/bvm_model $(MODEL_BUILD)/bvm_gen $(MODEL_BUILD)/bvm_dump
MODEL_TEST := $(MODEL_BUILD)/model_test

.PHONY: model-lib model-test model-tools

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TOOLS): $(MODEL_BUILD)/%: model/tools/%.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_TEST): model/test/model_test.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

model-tools: $(MODEL_TOOLS)

model-test: $(MODEL_TEST) $(MODEL_TOOLS)
	$(MODEL_TEST) --cases tests/cases --tools $(MODEL_BUILD) --build $(MODEL_BUILD) --contrast-script tools/contrast_table.py

# Model mutants: each copy of one model source must fail the hand-worked tests below,
# which must pass on the model as it is
MODEL_MUTANT_TESTS := four_code_band_edge end_of_range_rule_each_step eleven_bit_limits maximum_over_steps \
    visibility_rounds_and_saturates folded_count_check_catches_missing_rule end_of_range_frame block_map_partial_last_block \
    count_rule_by_hand restart_on_discard restart_on_dropped_start restart_bit_on_dropped_start \
    second_percentile_by_hand second_percentile_in_records
MODEL_MUTANTS := no-end-rule-step4 sum-of-steps count-wraps discard-keeps-chain p2-from-q dropped-start-keeps-chain
MODEL_MUTANT_RULE_no-end-rule-step4 := s/(n\.(minus|plus)\[k - 1\] = (below < int\(min\)|above > int\(max\))) \?/\1 \&\& k < 4 ?/
MODEL_MUTANT_RULE_sum-of-steps := s/strongest = std::max\(strongest, product\);/strongest += product;/
MODEL_MUTANT_RULE_count-wraps := s/return uint8_t\(std::min\(255u, previous \+ 1\)\);/return uint8_t(previous + 1);/
MODEL_MUTANT_RULE_discard-keeps-chain := /^void Block::discard_frame\(\)/,/^\}/s/restart_pending_ = true;/restart_pending_ = restart_pending_;/
MODEL_MUTANT_RULE_p2-from-q := s/percentile_rank\(result\.scored, params\.percentile2\)/percentile_rank(result.scored, params.percentile)/
MODEL_MUTANT_RULE_dropped-start-keeps-chain := s/restart_pending_ = restart_pending_ \|\| sof;/restart_pending_ = restart_pending_;/

$(MODEL_BUILD)/mutants/model_test.o: model/test/model_test.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

.PHONY: model-test-mutants
model-test-mutants: $(MODEL_TEST) $(MODEL_LIB) $(MODEL_BUILD)/mutants/model_test.o
	@echo "model-test-mutants: hand-worked tests on the model"
	@$(MODEL_TEST) --build $(MODEL_BUILD) $(MODEL_MUTANT_TESTS) > $(MODEL_BUILD)/mutant_baseline.log 2>&1 \
	    || { grep -E "FAIL|passed" $(MODEL_BUILD)/mutant_baseline.log; echo "model-test-mutants: tests fail on the model"; exit 1; }
	@tail -1 $(MODEL_BUILD)/mutant_baseline.log
	@caught=0; missed=0; for mutant in $(MODEL_MUTANTS); do \
	    dir=$(MODEL_BUILD)/mutants/$$mutant; mkdir -p $$dir; \
	    case $$mutant in \
	        no-end-rule-step4) source=algorithm; rule='$(MODEL_MUTANT_RULE_no-end-rule-step4)';; \
	        sum-of-steps) source=algorithm; rule='$(MODEL_MUTANT_RULE_sum-of-steps)';; \
	        count-wraps) source=algorithm; rule='$(MODEL_MUTANT_RULE_count-wraps)';; \
	        discard-keeps-chain) source=block; rule='$(MODEL_MUTANT_RULE_discard-keeps-chain)';; \
	        p2-from-q) source=algorithm; rule='$(MODEL_MUTANT_RULE_p2-from-q)';; \
	        dropped-start-keeps-chain) source=block; rule='$(MODEL_MUTANT_RULE_dropped-start-keeps-chain)';; \
	        *) echo "FAIL $$mutant: no rule"; missed=$$((missed + 1)); continue;; \
	    esac; \
	    echo "model-test-mutants: $$mutant in model/src/$$source.cpp"; \
	    sed -E "$$rule" model/src/$$source.cpp > $$dir/$$source.cpp; \
	    if cmp -s model/src/$$source.cpp $$dir/$$source.cpp; then \
	        echo "FAIL $$mutant: rule did not apply"; missed=$$((missed + 1)); continue; fi; \
	    others=$$(for object in $(MODEL_OBJECTS); do case $$object in */$$source.o) ;; *) echo $$object;; esac; done); \
	    if ! $(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_BUILD)/mutants/model_test.o $$dir/$$source.cpp $$others \
	        -o $$dir/model_test; then \
	        echo "FAIL $$mutant: does not build"; missed=$$((missed + 1)); continue; fi; \
	    if $$dir/model_test --build $$dir $(MODEL_MUTANT_TESTS) > $$dir/run.log 2>&1; then \
	        echo "FAIL $$mutant: not caught"; missed=$$((missed + 1)); continue; fi; \
	    grep -E "^test |FAIL" $$dir/run.log | grep -B1 FAIL | grep -v "^--"; tail -1 $$dir/run.log; \
	    caught=$$((caught + 1)); \
	done; echo "model-test-mutants: $$caught passed, $$missed failed"; test $$missed -eq 0

# Block testbench, one Verilator build per wrapper view
BLOCK_TB_SOURCES := tb/block/block_tb.cpp tb/block/bench.cpp
BLOCK_TB_HEADERS := tb/block/bench.h
BLOCK_TB_RTL := $(wildcard rtl/block/*.sv)
BLOCK_TB_WAIVERS := $(wildcard rtl/block/*.vlt)

.PHONY: block-test block-test-smoke block-test-full block-test-build

$(MODEL_BUILD)/tb-%/Vbvm_block: $(BLOCK_TB_SOURCES) $(BLOCK_TB_HEADERS) $(BLOCK_TB_RTL) $(wildcard rtl/wrap/*/*.sv) $(MODEL_LIB)
	@mkdir -p $(@D)
	@rm -f $@
	@test -n "$(BLOCK_TB_RTL)" || { echo "block-test: no block RTL in rtl/block"; exit 1; }
	@test -n "$(wildcard rtl/wrap/$*/*.sv)" || { echo "block-test: no wrapper sources in rtl/wrap/$*"; exit 1; }
	@echo "block-test: building the $* view"
	verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_block -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath model/include) -I$(abspath tb/block)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" $(BLOCK_TB_WAIVERS) $(BLOCK_TB_RTL) $(wildcard rtl/wrap/$*/*.sv) \
	  $(abspath $(BLOCK_TB_SOURCES)) -o Vbvm_block > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Build both views in one sub-make, which gets the model library ready-made
# so that it never rebuilds the library beside another target. A view that
# fails to build leaves no binary, and the run script reports it.
block-test-build: $(MODEL_LIB)
	-$(MAKE) -k -f mk/model_cpp.mk BUILD=$(BUILD) $(MODEL_BUILD)/tb-fpga/Vbvm_block $(MODEL_BUILD)/tb-asic/Vbvm_block

block-test: $(MODEL_LIB) block-test-build
	sh tb/block/run_block_test.sh $(MODEL_BUILD)

# The smoke case alone, for the planted-bug rows in the block
block-test-smoke: $(MODEL_LIB) block-test-build
	sh tb/block/run_block_test.sh $(MODEL_BUILD) smoke

block-test-full: $(MODEL_LIB) block-test-build
	sh tb/block/run_block_test.sh $(MODEL_BUILD) full_hd

# Planted faults in copies of the block RTL, outside CI
.PHONY: block-test-mutants
block-test-mutants: $(MODEL_LIB)
	sh tb/block/run_mutants.sh $(MODEL_BUILD) $(abspath $(MODEL_LIB))
