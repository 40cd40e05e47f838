ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/model
BIN   := $(BUILD)/bin
OBJ   := $(BUILD)/obj

SHELL    := /bin/bash
CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror
CASES    := $(ROOT)/tests/cases

LIB_SRC  := tof_model.cpp scene.cpp
LIB_OBJ  := $(LIB_SRC:%.cpp=$(OBJ)/%.o)
PROGRAMS := $(BIN)/scene_gen $(BIN)/depth_report $(BIN)/model_test

.PHONY: all lib test secded-rtl ci-short full depth-report clean case-%
.SECONDARY:
all: $(PROGRAMS) lib

# Verilator testbenches link this archive and include tof_model.h.
lib: $(BUILD)/libtofmodel.a
$(BUILD)/libtofmodel.a: $(LIB_OBJ)
	ar rcs $@ $^

$(OBJ)/%.o: %.cpp tof_model.h scene.h secded_tables.h | $(OBJ)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BIN)/%: $(OBJ)/%.o $(LIB_OBJ) | $(BIN)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(OBJ) $(BIN):
	mkdir -p $@

# UNIT TESTS
# Each planted input must make the tests fail.
PLANTS := crc secded layout lanes tap tie sign median warp cordic wiggle unwrap phase pipeline frames scrub

test: all
	@$(BIN)/model_test | tee $(BUILD)/model_test.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	read pass fail <<< "$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(BUILD)/model_test.log)"; \
	test -n "$$pass" || { echo "no closing line from model_test"; exit 1; }; \
	for p in $(PLANTS); do \
	  if $(BIN)/model_test --plant $$p > $(BUILD)/plant_$$p.log; then \
	    echo "FAIL planted input $$p was not caught"; fail=$$((fail + 1)); \
	  else pass=$$((pass + 1)); fi; \
	done; echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# The generated SECDED RTL against the model, in Verilator.
VL_DIR := $(BUILD)/secded_rtl
secded-rtl: lib
	verilator --cc --exe --build -j 2 -Wall -Mdir $(VL_DIR) --top-module secded_rtl_check \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)" -LDFLAGS "$(BUILD)/libtofmodel.a" \
	  secded_rtl_check.sv $(ROOT)/rtl/common/secded_enc.sv $(ROOT)/rtl/common/secded_dec.sv \
	  secded_rtl_check.cpp > $(BUILD)/secded_rtl_build.log
	$(VL_DIR)/Vsecded_rtl_check
	! $(VL_DIR)/Vsecded_rtl_check --plant > $(BUILD)/secded_rtl_plant.log

# TESTBENCH FILES
# make case-<name> writes build/model/<name>/ from tests/cases/<name>/scene.cfg
case-%: $(BIN)/scene_gen
	mkdir -p $(BUILD)/$*
	$(BIN)/scene_gen --stages $(CASES)/$*/scene.cfg $(BUILD)/$*

ci-short: case-ci_short
full: case-full480

# DEPTH-ERROR REPORT
REPORT_CASES := r5_stationary r5_moving r6_plus_x r6_minus_x r6_plus_y r6_minus_y rotation

depth-report: $(BIN)/scene_gen $(BIN)/depth_report
	for c in $(REPORT_CASES); do \
	  mkdir -p $(BUILD)/report/$$c && \
	  $(BIN)/scene_gen $(CASES)/$$c/scene.cfg $(BUILD)/report/$$c || exit 1; \
	done
	$(BIN)/depth_report $(ROOT)/runs/depth_error/results.md $(REPORT_CASES:%=$(BUILD)/report/%)

clean:
	rm -rf $(BUILD)
