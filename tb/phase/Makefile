# Phase unit tests and out-of-context timing.

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/backend
COMMON := $(addprefix $(ROOT)/rtl/common/,secded_enc.sv secded_dec.sv bram_sdp.sv)
RTL    := $(COMMON) $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/phase/files.f))

.PHONY: test lint timing

test:
	OUT=$(BUILD)/tb_phase ./run_tests.sh

lint:
	verilator --lint-only -Wall --top-module phase_unit $(RTL)
	iverilog -g2012 -o /dev/null $(RTL)
	yosys -q -p "read_slang $(RTL); hierarchy -top phase_unit"

# SYS CLOCK 100 MHZ, TIMED AT 133 MHZ, TWO SEEDS SIDE BY SIDE
SEEDS ?= 1 2
OOC   := $(BUILD)/phase_ooc

timing:
	mkdir -p $(OOC)
	yosys -l $(OOC)/yosys.log -q -p "read_slang -D SYNTHESIS $(ROOT)/rtl/common/ecp5_blackboxes.sv $(RTL); \
	  synth_ecp5 -nowidelut -top phase_unit -json $(OOC)/in.json; tee -q -o $(OOC)/stat.txt stat"
	for s in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 133 \
	    --seed $$s --detailed-timing-report --json $(OOC)/in.json \
	    --report $(OOC)/report_$$s.json > $(OOC)/nextpnr_$$s.log 2>&1 & \
	done; wait
	grep -E "CCU2C|LUT4|TRELLIS_FF|DP16KD|MULT18X18D" $(OOC)/stat.txt
	status=0; for s in $(SEEDS); do echo "seed $$s"; \
	  python3 $(ROOT)/tb/phase/timing_summary.py $(OOC)/report_$$s.json clk 133 || status=1; \
	done; exit $$status
