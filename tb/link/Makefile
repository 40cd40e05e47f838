# Link transmitter tests and out-of-context timing.

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/backend
LINK   := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/link/files.f))
COMMON := $(addprefix $(ROOT)/rtl/common/,sync_bit.sv reset_sync.sv async_fifo.sv tmr_vote.sv)
SIM    := $(addprefix $(ROOT)/rtl/sim/,IDDRX2F.sv ODDRX2F.sv)

.PHONY: test lint timing

test:
	OUT=$(BUILD)/tb_link ./run_tests.sh

lint:
	verilator --lint-only -Wall --top-module link_tx $(COMMON) $(SIM) $(LINK)
	iverilog -g2012 -o /dev/null $(COMMON) $(SIM) $(LINK)
	yosys -q -p "read_slang -D SYNTHESIS $(ROOT)/rtl/common/ecp5_blackboxes.sv $(COMMON) $(LINK); hierarchy -top link_tx"

# SYS 100 MHZ TIMED AT 133, IO 75 MHZ TIMED AT 100
# ODDRX2F and IDDRX2F need pads, so fabric stand-ins take their place here.
timing:
	mkdir -p $(BUILD)/link_ooc
	TMPDIR=/tmp yosys -l $(BUILD)/link_ooc/yosys.log -q -p "read_slang --best-effort-hierarchy $(ROOT)/tb/link/ooc_primitives.sv $(COMMON) $(LINK); \
	  synth_ecp5 -nowidelut -top link_tx; tee -q -o $(BUILD)/link_ooc/stat.txt stat; \
	  setattr -mod -unset keep_hierarchy; flatten; delete t:\$$scopeinfo; write_json $(BUILD)/link_ooc/in.json"
	python3 $(ROOT)/tb/spw/copy_count.py $(BUILD)/link_ooc/in.json u_state
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --detailed-timing-report \
	  --pre-pack $(ROOT)/tb/link/ooc_clocks.py \
	  --json $(BUILD)/link_ooc/in.json --write $(BUILD)/link_ooc/out.json \
	  --report $(BUILD)/link_ooc/report.json --placed-svg $(BUILD)/link_ooc/p.svg \
	  > $(BUILD)/link_ooc/nextpnr.log 2>&1 || true
	python3 $(ROOT)/tb/phase/timing_summary.py $(BUILD)/link_ooc/report.json clk_sys 133 clk_io 100
