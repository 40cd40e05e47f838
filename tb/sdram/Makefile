ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/sdram/tb
COMMON := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/common/files.f))
SDRAM  := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/sdram/files.f))
MODEL  := $(ROOT)/tb/models/sdr_sdram.sv
TB     := $(ROOT)/tb/sdram/tb_sdram.sv

VFLAGS := --binary --timing -Wall -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL \
          -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
          -Wno-INITIALDLY -Wno-SYNCASYNCNET --x-assign unique --x-initial unique -j 2 --top-module tb_sdram --timescale 1ns/1ps \
          $(if $(COVERAGE),--coverage-line)

TESTS := write_alone read_alone all_clients ordering ecc refresh scrub frame_starts reset_sys reset_core \
         bandwidth port_staging port_tags port_flight port_reserve port_lanes \
         grant_client0 grant_client1 grant_client2 grant_client3 grant_port0 grant_port1 grant_port2
UPSETS := upset_sequencer upset_arbiter upset_scrub upset_scheduler upset_stage

.PHONY: test build lint lockstep-selftest clean

test: build lint lockstep-selftest
	python3 run_tests.py $(BUILD) $(TESTS) $(addprefix shadow/,$(UPSETS))

build: $(BUILD)/short/tb_sdram $(BUILD)/full/tb_sdram $(BUILD)/shadow/tb_sdram

$(BUILD)/short/tb_sdram: $(COMMON) $(SDRAM) $(MODEL) $(TB)
	mkdir -p $(BUILD)/short
	verilator $(VFLAGS) -Mdir $(BUILD)/short -o tb_sdram $(COMMON) $(SDRAM) $(MODEL) $(TB)
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Real power-up wait, for the initialization case only
$(BUILD)/full/tb_sdram: $(COMMON) $(SDRAM) $(MODEL) $(TB)
	mkdir -p $(BUILD)/full
	verilator $(VFLAGS) -Mdir $(BUILD)/full -o tb_sdram -GPOWERUP_CYCLES=20000 -GT_POWERUP=200000.0 \
	  $(COMMON) $(SDRAM) $(MODEL) $(TB)
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Second subsystem beside the first, for the upset cases
$(BUILD)/shadow/tb_sdram: $(COMMON) $(SDRAM) $(MODEL) $(TB)
	mkdir -p $(BUILD)/shadow
	verilator $(VFLAGS) -Mdir $(BUILD)/shadow -o tb_sdram -GSHADOW=1 $(COMMON) $(SDRAM) $(MODEL) $(TB)
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# The lockstep check must fail on a subsystem whose channel A skips its stage.
ONLY_B := $(BUILD)/only_b

lockstep-selftest: $(COMMON) $(SDRAM) $(MODEL) $(TB) stage_bypass.sv
	mkdir -p $(ONLY_B)
	sed 's/sdram_stage #(.WIDTH(A_BITS)) u_stage_a/sdram_stage_bypass #(.WIDTH(A_BITS)) u_stage_a/' \
	  $(ROOT)/rtl/sdram/sdram_subsystem.sv > $(ONLY_B)/sdram_subsystem.sv
	! cmp -s $(ROOT)/rtl/sdram/sdram_subsystem.sv $(ONLY_B)/sdram_subsystem.sv
	verilator $(VFLAGS) -Mdir $(ONLY_B) -o tb_sdram $(COMMON) $(filter-out %/sdram_subsystem.sv,$(SDRAM)) \
	  $(ONLY_B)/sdram_subsystem.sv $(ROOT)/tb/sdram/stage_bypass.sv $(MODEL) $(TB) > $(ONLY_B)/build.log 2>&1 \
	  || { tail -20 $(ONLY_B)/build.log; exit 1; }
	! $(ONLY_B)/tb_sdram +test=write_alone > $(ONLY_B)/run.log 2>&1
	grep -m1 "command pins of channels A and B change in different cycles" $(ONLY_B)/run.log
	@echo "lockstep check fails on a subsystem with only channel B staged, as it must"

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
	  --top-module sdram_subsystem $(COMMON) $(SDRAM)
	iverilog -g2012 -s sdram_subsystem -o $(BUILD)/lint.vvp $(COMMON) $(SDRAM)
	yosys -q -p "read_slang -D SYNTHESIS $(ROOT)/rtl/common/ecp5_blackboxes.sv $(COMMON) $(SDRAM) --top sdram_subsystem"

clean:
	rm -rf $(BUILD)
