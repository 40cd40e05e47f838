ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/seqtest/common
SEED   ?= 1

COMMON := $(addprefix $(ROOT)/rtl/common/,tmr_vote.sv reset_sync.sv sync_bit.sv async_fifo.sv)
VFLAGS := --binary --timing -Wall -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
          -Wno-ZERODLY -Wno-TIMESCALEMOD -O2 -j 4 $(if $(COVERAGE),--coverage-line)

.PHONY: test build clean
test: build
	bash run_tests.sh $(BUILD) $(SEED)

build: $(BUILD)/fifo/tb_async_fifo $(BUILD)/sync/tb_sync

$(BUILD)/fifo/tb_async_fifo: tb_async_fifo.sv $(COMMON)
	verilator $(VFLAGS) --top-module tb_async_fifo --Mdir $(BUILD)/fifo -o tb_async_fifo $(COMMON) tb_async_fifo.sv \
	  > $(BUILD)/fifo.build.log 2>&1 || { tail -20 $(BUILD)/fifo.build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/sync/tb_sync: tb_sync.sv $(COMMON)
	verilator $(VFLAGS) --top-module tb_sync --Mdir $(BUILD)/sync -o tb_sync $(COMMON) tb_sync.sv \
	  > $(BUILD)/sync.build.log 2>&1 || { tail -20 $(BUILD)/sync.build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/fifo/tb_async_fifo $(BUILD)/sync/tb_sync: | $(BUILD)

$(BUILD):
	mkdir -p $(BUILD)

clean:
	rm -rf $(BUILD)
