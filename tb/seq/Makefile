ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/seqtest/seq
SEED   ?= 1

COMMON := $(addprefix $(ROOT)/rtl/common/,sync_bit.sv tmr_vote.sv reset_sync.sv async_fifo.sv)
SEQ    := $(COMMON) $(ROOT)/rtl/top/reset_ctrl_copy.sv $(ROOT)/rtl/top/reset_ctrl.sv \
          $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/seq/files.f))
RESETS := $(addprefix $(ROOT)/rtl/common/,sync_bit.sv reset_sync.sv tmr_vote.sv) $(ROOT)/rtl/top/reset_ctrl_copy.sv \
          $(ROOT)/rtl/top/reset_ctrl.sv
VFLAGS := --binary --timing -Wall -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
          -Wno-ZERODLY -Wno-TIMESCALEMOD -O2 -j 2 waivers.vlt \
          $(if $(COVERAGE),--coverage-line)

.PHONY: test build clean
test: build
	bash run_tests.sh $(BUILD) $(SEED)

build: $(BUILD)/seq/tb_seq $(BUILD)/resets/tb_reset_ctrl

$(BUILD)/seq/tb_seq: tb_seq.sv seq_cases.svh seq_upsets.svh waivers.vlt $(SEQ) | $(BUILD)
	verilator $(VFLAGS) --top-module tb_seq --Mdir $(BUILD)/seq -o tb_seq $(SEQ) tb_seq.sv \
	  > $(BUILD)/seq.build.log 2>&1 || { tail -20 $(BUILD)/seq.build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/resets/tb_reset_ctrl: tb_reset_ctrl.sv waivers.vlt $(RESETS) | $(BUILD)
	verilator $(VFLAGS) --top-module tb_reset_ctrl --Mdir $(BUILD)/resets -o tb_reset_ctrl $(RESETS) tb_reset_ctrl.sv \
	  > $(BUILD)/resets.build.log 2>&1 || { tail -20 $(BUILD)/resets.build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD):
	mkdir -p $(BUILD)

clean:
	rm -rf $(BUILD)
