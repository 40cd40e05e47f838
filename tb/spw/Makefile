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

# SYS 100 MHZ TIMED AT 133, IO 75 MHZ AT 100, SEEDS 1 AND 2
# The copy count runs on the same netlist, whatever the timing gave.
timing:
	python3 $(ROOT)/scripts/ooc.py spw $(BUILD)/ooc 1 2; timing=$$?; \
	python3 $(ROOT)/tb/spw/copy_count.py $(BUILD)/ooc/synth.json u_codec.u_fsm u_seq && exit $$timing

mutants:
	OUT=$(BUILD)/mutants ./mutants.sh
