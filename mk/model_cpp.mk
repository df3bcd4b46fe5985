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

block-test-build:
	-$(MAKE) -f mk/model_cpp.mk BUILD=$(BUILD) $(MODEL_BUILD)/tb-fpga/Vbvm_block
	-$(MAKE) -f mk/model_cpp.mk BUILD=$(BUILD) $(MODEL_BUILD)/tb-asic/Vbvm_block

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
