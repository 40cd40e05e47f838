ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/linebuf/matcher
ROWS   ?= 64
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra

MATCHER_FILES := $(ROOT)/rtl/matcher/files.f
GOLDEN := matcher_golden.cpp matcher_scenes.cpp

.PHONY: test golden harness clean

test: golden
	@./run_tests.sh $(BUILD) $(ROWS)

golden: $(BUILD)/golden_test

$(BUILD)/golden_test: golden_test.cpp $(GOLDEN) matcher_golden.h matcher_scenes.h
	@mkdir -p $(BUILD)
	g++ $(CXXFLAGS) -o $@ golden_test.cpp $(GOLDEN)

# The harness is built only when the matcher sources are present
harness: $(BUILD)/h$(ROWS)/Vblock_matcher

$(BUILD)/h$(ROWS)/Vblock_matcher: tb_matcher.cpp $(GOLDEN) matcher_golden.h matcher_scenes.h $(MATCHER_FILES) $(shell sed 's|^|$(ROOT)/|' $(MATCHER_FILES) 2>/dev/null)
	@mkdir -p $(BUILD)/h$(ROWS)
	verilator --cc --exe --build -j 2 -Wno-fatal --top-module block_matcher -GIMAGE_ROWS=$(ROWS) $(if $(COVERAGE),--coverage-line) \
	  -Mdir $(BUILD)/h$(ROWS) -CFLAGS "$(CXXFLAGS) -DIMAGE_ROWS=$(ROWS) -I$(CURDIR)" \
	  $(ROOT)/rtl/common/secded_enc.sv $(ROOT)/rtl/common/secded_dec.sv \
	  $(shell sed 's|^|$(ROOT)/|' $(MATCHER_FILES) 2>/dev/null) \
	  $(CURDIR)/tb_matcher.cpp $(addprefix $(CURDIR)/,$(GOLDEN)) > $(BUILD)/h$(ROWS)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/h$(ROWS)/build.log; exit 1)
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

clean:
	rm -rf $(BUILD)
