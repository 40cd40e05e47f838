ROOT   := $(abspath ../..)
SHELL  := /bin/bash
CASE   ?= tests/cases/ci_short
DUT    ?= rtl

CASE_DIR := $(abspath $(if $(filter /%,$(CASE)),$(CASE),$(ROOT)/$(CASE)))
NAME     := $(notdir $(CASE_DIR))
ROWS     := $(shell sed -n 's/^[[:space:]]*rows[[:space:]]*=[[:space:]]*\([0-9][0-9]*\).*/\1/p' $(CASE_DIR)/scene.cfg 2>/dev/null | head -n 1)

BUILD    := $(ROOT)/build/tbenv/top
SIM_DIR  := $(BUILD)/$(DUT)_rows$(ROWS)
SIM      := $(SIM_DIR)/tb_top
RUN      := $(BUILD)/run/$(NAME)
MODEL    := $(ROOT)/build/model/bin/scene_gen

# SOURCES
MODELS   := $(addprefix $(ROOT)/tb/models/,line_code_pkg.sv sdr_sdram.sv link_rx.sv sensor_drv.sv spw_host.sv)
RTL      := $(addprefix $(ROOT)/,$(shell cat $(wildcard $(ROOT)/rtl/*/files.f) /dev/null | awk 'NF && !seen[$$0]++'))
ifeq ($(DUT),stub)
DESIGN   := $(ROOT)/tb/top/stub/tof_top.sv
DEFINES  := +define+TB_STUB
else ifeq ($(DUT),gate)
# The synthesized netlist with the ECP5 cell models that Yosys ships, where they
# lie, and the repository's models of the clock and I/O primitives. The cell
# models are read without cells_sim.v, whose DP16KD is an empty black box, so
# the block RAM and the multiplier take the models of tb/gate.
NETLIST  ?= $(ROOT)/build/gate/tof_top.v
CELLS    := $(shell yosys-config --datdir)
DESIGN   := $(NETLIST) $(ROOT)/tb/gate/DP16KD.sv $(ROOT)/tb/gate/MULT18X18D.sv \
            $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/sim/files.f))
DEFINES  := +define+TB_NETLIST +incdir+$(CELLS)/ecp5 $(CELLS)/ecp5/common_sim.vh $(CELLS)/ecp5/ccu2c_sim.vh \
            $(CELLS)/simcells.v -Wno-fatal
# The netlist gives 160 MB of C++, half of it run once at start, which gcc
# at -O2 did not finish in 25 minutes.
COPT     := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
else
DESIGN   := $(RTL)
DEFINES  :=
endif
COPT     ?= -CFLAGS -O2

# Block RAM and flops start at zero, as the device leaves them after configuration.
VJOBS    ?= 4
VFLAGS   := --binary --timing --x-assign fast --x-initial 0 --x-initial-edge -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT \
            --top-module tb_top -GIMAGE_ROWS=$(ROWS) $(DEFINES) -O3 -j $(VJOBS) $(COPT) \
            $(if $(COVERAGE),--coverage-line)

.PHONY: sim build files check-case selftest checkself lint clean
sim: files
	mkdir -p $(BUILD)
	flock $(SIM_DIR).lock $(MAKE) build
	cd $(RUN) && $(SIM) +scene=$(CASE_DIR)/scene.cfg +lanes=$(RUN)/lanes.txt +packets=$(RUN)/packets.txt \
	  +tables=$(RUN)/tables.txt +link_rx_file=$(RUN)/received.txt $(PLUSARGS) 2>&1 | tee $(RUN)/sim.log; test $${PIPESTATUS[0]} -eq 0

build: check-case $(SIM)

check-case:
	@test -f $(CASE_DIR)/scene.cfg || { echo "no scene.cfg in $(CASE_DIR)"; exit 1; }
	@test -n "$(ROWS)" || { echo "$(CASE_DIR)/scene.cfg gives no rows"; exit 1; }
	@test "$(DUT)" = stub || grep -qs "module tof_top" $(RTL) || { echo "tof_top is not in any rtl/*/files.f"; exit 1; }

$(SIM): $(MODELS) $(DESIGN) tb_top.sv monitor.sv reset_check.sv
	mkdir -p $(SIM_DIR)
	verilator $(VFLAGS) -Mdir $(SIM_DIR) -o tb_top $(MODELS) $(DESIGN) $(if $(filter stub gate,$(DUT)),,monitor.sv reset_check.sv) tb_top.sv
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# The C++ model writes the stimulus and the expected packets of the case.
# Cases run side by side share one model build, so it is taken under a lock.
files: check-case
	mkdir -p $(ROOT)/build/model
	flock $(ROOT)/build/model/.lock $(MAKE) -C $(ROOT)/model $(MODEL) BUILD=$(ROOT)/build/model
	mkdir -p $(RUN)
	$(MODEL) $(CASE_DIR)/scene.cfg $(RUN)

# The testbench against the stand-in design, with faults it must catch
selftest: checkself
	$(MAKE) build files DUT=stub CASE=tests/cases/ci_short
	python3 selftest.py $(ROOT) $(BUILD) $(BUILD)/run/ci_short

# The bound reset and clock checks against planted faults: the good run must
# reach its end and each planted one must stop on its own check.
CHECK_DIR := $(BUILD)/reset_check_selftest
checkself:
	mkdir -p $(CHECK_DIR)
	verilator --binary --timing -Wno-fatal --top-module reset_check_selftest -Mdir $(CHECK_DIR) -o selftest \
	  $(addprefix $(ROOT)/rtl/,common/tmr_vote.sv common/reset_sync.sv common/async_fifo.sv sim/ODDRX2F.sv) \
	  reset_check.sv reset_check_selftest.sv > $(CHECK_DIR)/build.log 2>&1 || { tail -20 $(CHECK_DIR)/build.log; exit 1; }
	cd $(CHECK_DIR) && ./selftest +case=good 2>&1 | grep -q "good ran to the end"
	cd $(CHECK_DIR) && ./selftest +case=write_in_reset 2>&1 | grep -q "write taken while a side of the FIFO is in reset"
	cd $(CHECK_DIR) && ./selftest +case=read_in_reset 2>&1 | grep -q "read taken while a side of the FIFO is in reset"
	cd $(CHECK_DIR) && ./selftest +case=late_clock 2>&1 | grep -q "divided clock edge 0.500 ns after"
	@echo "reset and clock checks: 4 of 4 runs as planted"

# The testbench itself at -Wall, with the stand-in design
lint:
	verilator --lint-only --timing -Wall -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT +define+TB_STUB \
	  --top-module tb_top $(MODELS) $(ROOT)/tb/top/stub/tof_top.sv tb_top.sv

clean:
	rm -rf $(BUILD)
