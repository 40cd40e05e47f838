ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/linebuf
RTL   := $(ROOT)/rtl/common/secded_enc.sv $(ROOT)/rtl/common/secded_dec.sv \
         $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/linebuf/files.f))
VFLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
          --top-module tb_line_buffers $(if $(COVERAGE),--coverage-line)

.PHONY: test lint timing clean

test: lint $(BUILD)/sim48/Vtb_line_buffers $(BUILD)/sim480/Vtb_line_buffers
	@./run_tests.sh $(BUILD)

$(BUILD)/sim%/Vtb_line_buffers: tb_line_buffers.sv $(RTL)
	@mkdir -p $(BUILD)/sim$*
	verilator $(VFLAGS) -GH=$* -Mdir $(BUILD)/sim$* $(RTL) $(CURDIR)/tb_line_buffers.sv > $(BUILD)/sim$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/sim$*/build.log; exit 1)
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# The RTL must pass all three front ends
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module line_buffers $(RTL)
	iverilog -g2012 -o $(BUILD)/line_buffers.vvp -s line_buffers $(RTL)
	yosys -q -p "read_slang $(RTL) --top line_buffers" > $(BUILD)/slang.log 2>&1 || (cat $(BUILD)/slang.log; exit 1)

# The static placer does not converge on the block RAMs of this unit
PLACER ?= heap

timing:
	PLACER=$(PLACER) ./timing.sh $(BUILD)/timing

clean:
	rm -rf $(BUILD)/sim48 $(BUILD)/sim480
