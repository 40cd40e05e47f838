# SpaceWire RMAP target tests, lint and out-of-context timing.

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/spw
SPW    := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/spw/files.f))
COMMON := $(addprefix $(ROOT)/rtl/common/,sync_bit.sv reset_sync.sv async_fifo.sv tmr_vote.sv secded_enc.sv secded_dec.sv)
WAIVE  := -Wno-UNUSEDSIGNAL
REGFILE := $(addprefix $(ROOT)/rtl/seq/,regfile_pkg.sv regfile_status.sv regfile_sys_copy.sv regfile_core_copy.sv regfile.sv)

.PHONY: test lint timing mutants

test:
	OUT=$(BUILD)/tb ./run_tests.sh

lint:
	verilator --lint-only -Wall $(WAIVE) --top-module spw_rmap $(ROOT)/rtl/sim/IDDRX2F.sv $(COMMON) $(SPW)
	verilator --lint-only -Wall $(WAIVE) --top-module regfile $(COMMON) $(REGFILE)
	iverilog -g2012 -o /dev/null -s spw_rmap $(ROOT)/rtl/sim/IDDRX2F.sv $(COMMON) $(SPW)
	yosys -q -p "read_slang -D SYNTHESIS $(ROOT)/rtl/common/ecp5_blackboxes.sv $(COMMON) $(SPW); hierarchy -top spw_rmap"

# SYS 100 MHZ TIMED AT 133, IO 75 MHZ TIMED AT 100
# IDDRX2F needs a pad, so a fabric stand-in takes its place.
timing:
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -l $(BUILD)/ooc/yosys.log -q -p "read_slang --best-effort-hierarchy $(ROOT)/tb/spw/ooc_primitives.sv $(COMMON) $(SPW); \
	  synth_ecp5 -nowidelut -top spw_rmap; tee -q -o $(BUILD)/ooc/stat.txt stat; \
	  setattr -mod -unset keep_hierarchy; flatten; delete t:\$$scopeinfo; write_json $(BUILD)/ooc/in.json"
	python3 $(ROOT)/tb/spw/copy_count.py $(BUILD)/ooc/in.json u_codec.u_fsm u_seq
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 133 --pre-pack $(ROOT)/tb/spw/ooc_clocks.py \
	  --json $(BUILD)/ooc/in.json --write $(BUILD)/ooc/out.json \
	  --report $(BUILD)/ooc/report.json --placed-svg $(BUILD)/ooc/p.svg \
	  > $(BUILD)/ooc/nextpnr.log 2>&1 || { tail -20 $(BUILD)/ooc/nextpnr.log; exit 1; }
	python3 $(ROOT)/tb/phase/timing_summary.py $(BUILD)/ooc/report.json clk_sys 133 clk_io 100

mutants:
	OUT=$(BUILD)/mutants ./mutants.sh
