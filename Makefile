ROOT   := $(abspath .)
SHELL  := /bin/bash
BUILD  ?= $(ROOT)/build
export TMPDIR ?= /tmp

UNITS   := common sensor tapcorr linebuf matcher median warp sdram phase link spw seq top
RTL     := $(addprefix $(ROOT)/,$(shell cat $(foreach u,$(UNITS),rtl/$(u)/files.f) | awk '!seen[$$0]++'))
SIMRTL  := $(addprefix $(ROOT)/,$(shell cat rtl/sim/files.f))
UNIT_TB := common reset sensor tapcorr linebuf matcher median warp sdram phase link spw models/tests seq regfile xcheck
SPEC_TB := sensor linebuf sdram link spw seq
JOBS    ?= 12

ROWS    ?= 480
SEEDS   ?= 1 2 3 4
SEED    ?= 1

.DELETE_ON_ERROR:

.PHONY: crossings xio-checks tmr-checks reset-sources test unit sim-r2 upset-build upset-sample upset-fail upsets lint model-test unit sim sim-full pins synth pack pnr bit release ooc mutants model depth clean \
        spec spec-mutants coverage coverage-selftest gate sim-4state sim-4state-selftest

# Everything CI runs. The checks are independent, so they run side by side and
# each keeps its own log under build/logs.
# Top-level cases beyond ci_short: register access, mid-frame writes, lost
# clocks and links, each domain's reset alone, the trigger period and the
# register hand-over at a frame start. They share one build.
TOP_CASES := rmap_access mid_frame_writes clock_loss_line clock_loss_back spw_link_loss \
             out_link_silence out_link_cut out_link_cut_held reset_sensor reset_core reset_sys reset_sys_mid \
             reset_io trigger_period register_handover

# The longest checks are listed first, so that they start first.
CHECKS := pack mutants upset-sample unit-sensor sim sim-r2 $(addprefix sim-case-,$(TOP_CASES)) \
          $(addprefix unit-,$(subst /,_,$(filter-out sensor,$(UNIT_TB)))) $(addprefix spec-,$(SPEC_TB)) \
          pins lint tmr-checks xio-checks reset-sources model-test

test:
	@mkdir -p $(BUILD)/logs
	@python3 scripts/run_checks.py $(JOBS) $(BUILD)/logs $(CHECKS)

pins:
	python3 scripts/check_pins.py

lint:
	python3 scripts/lint.py

# The copy-count and region checks, each seen to pass on a triplicated counter
# and to fail on the same counter with its copies merged or misplaced.
TMRCASE := $(BUILD)/tmr_netlist
tmr-checks:
	mkdir -p $(TMRCASE)
	VARIANT=kept OUT=$(TMRCASE)/kept.json yosys -q -c tests/cases/tmr_netlist/synth.tcl > $(TMRCASE)/kept.log 2>&1
	VARIANT=merged OUT=$(TMRCASE)/merged.json yosys -q -c tests/cases/tmr_netlist/synth.tcl > $(TMRCASE)/merged.log 2>&1
	python3 scripts/check_copies.py $(TMRCASE)/kept.json
	! python3 scripts/check_copies.py $(TMRCASE)/merged.json
	TMR_REGIONS=tests/cases/tmr_netlist/regions.csv TMR_BOXES= TMR_PLACED_OUT=$(TMRCASE)/placed_only.json \
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --json $(TMRCASE)/kept.json \
	  --pre-place syn/regions.py --pre-route syn/regions_fix.py --write $(TMRCASE)/placed.json > $(TMRCASE)/nextpnr.log 2>&1 || { tail -20 $(TMRCASE)/nextpnr.log; exit 1; }
	python3 scripts/check_copies.py $(TMRCASE)/kept.json --routed $(TMRCASE)/placed.json
	python3 scripts/check_regions.py $(TMRCASE)/placed.json tests/cases/tmr_netlist/regions.csv
	! python3 scripts/check_regions.py $(TMRCASE)/placed.json tests/cases/tmr_netlist/regions_wrong.csv
	! python3 scripts/check_regions.py $(TMRCASE)/placed.json tests/cases/tmr_netlist/regions_touch.csv
	python3 scripts/check_regions.py --layout constraints/regions.csv

model-test:
	$(MAKE) -C model test BUILD=$(BUILD)/model

# ASYNCHRONOUS RESET SOURCES
# Every asynchronous reset of the elaborated design comes from one flop or
# from reset inputs, with the waivers of constraints/reset_waivers.csv. The
# check is seen to pass on the allowed forms and to fail on an unregistered
# filter on both sides of a crossing and on two flops gated into a reset.
RESETS      := $(BUILD)/reset_sources
RESET_CASES := $(ROOT)/rtl/common/tmr_vote.sv $(ROOT)/tests/cases/reset_sources/reset_cases.sv
reset-sources:
	mkdir -p $(RESETS)
	for top in reset_good reset_bad; do \
	  TOP=$$top FILES="$(RESET_CASES)" OUT=$(RESETS)/$$top.json yosys -q -c syn/elaborate.tcl > $(RESETS)/$$top.log 2>&1 \
	    || { tail -20 $(RESETS)/$$top.log; exit 1; }; \
	done
	python3 scripts/check_reset_sources.py $(RESETS)/reset_good.json
	! python3 scripts/check_reset_sources.py $(RESETS)/reset_bad.json > $(RESETS)/reset_bad.txt
	grep -q "^FAIL reset_bad: gated resets u_count_gated.rst\[0\] and comes from 2 flops: armed, hold$$" $(RESETS)/reset_bad.txt
	grep -q "^FAIL reset_bad.u_sides: rst_a_all resets .* from 2 flops: g_filtered.u_b_to_a.stage\[2\], g_filtered.u_b_to_a.stage\[3\]$$" $(RESETS)/reset_bad.txt
	grep -q "^FAIL reset_bad.u_sides: rst_b_all resets .* from 2 flops: g_filtered.u_a_to_b.stage\[2\], g_filtered.u_a_to_b.stage\[3\]$$" $(RESETS)/reset_bad.txt
	test $$(grep -c "^FAIL" $(RESETS)/reset_bad.txt) -eq 3
	TOP=tof_top FILES="$(RTL)" OUT=$(RESETS)/tof_top.json yosys -q -c syn/elaborate.tcl > $(RESETS)/tof_top.log 2>&1 \
	  || { tail -20 $(RESETS)/tof_top.log; exit 1; }
	python3 scripts/check_reset_sources.py $(RESETS)/tof_top.json --waivers constraints/reset_waivers.csv

# CROSSINGS AND I/O TIMING
# Each check is seen to pass on a small routed design and to fail on it: the
# crossings with a bound that cannot be met, a cut net and an unsynchronized
# bus, the pins with the read capture 6 ns behind clk_sys and with the SDRAM
# commands in fabric registers.
XIO       := $(BUILD)/xio
XIO_PNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8
XIO_CLOCK := --clock clk_a=100 --clock clk_b=80
XIO_PINS  := --groups clock,sensor,link,spacewire,sdram_a
xio-checks:
	mkdir -p $(XIO)
	VARIANT=kept OUT=$(XIO)/crossing.json yosys -q -c tests/cases/crossings/synth.tcl > $(XIO)/crossing.log 2>&1
	VARIANT=unsynced OUT=$(XIO)/unsynced.json yosys -q -c tests/cases/crossings/synth.tcl > $(XIO)/unsynced.log 2>&1
	python3 scripts/crossings.py $(XIO)/crossing.json $(XIO_CLOCK) --compare tests/cases/crossings/crossings.csv
	! python3 scripts/crossings.py $(XIO)/unsynced.json $(XIO_CLOCK)
	TMR_DELAYS_OUT=$(XIO)/crossing_delays.json $(XIO_PNR) --out-of-context --json $(XIO)/crossing.json \
	  --post-route syn/route_delays.py > $(XIO)/crossing_pnr.log 2>&1 || { tail -20 $(XIO)/crossing_pnr.log; exit 1; }
	! TMR_DELAYS_OUT=$(XIO)/unrouted.json $(XIO_PNR) --out-of-context --json $(XIO)/crossing.json \
	  --pre-route syn/route_delays.py > $(XIO)/unrouted.log 2>&1
	grep -q "route_delays: ERROR unrouted" $(XIO)/unrouted.log
	python3 scripts/check_crossings.py $(XIO)/crossing_delays.json $(XIO)/crossing.json tests/cases/crossings/crossings.csv $(XIO_CLOCK)
	sed -E 's/,[0-9.]+$$/,0.100/' tests/cases/crossings/crossings.csv > $(XIO)/crossings_tight.csv
	! python3 scripts/check_crossings.py $(XIO)/crossing_delays.json $(XIO)/crossing.json $(XIO)/crossings_tight.csv $(XIO_CLOCK)
	python3 tests/cases/crossings/cut_net.py $(XIO)/crossing_delays.json $(XIO)/crossing_cut.json u_req_sync.stage
	! python3 scripts/check_crossings.py $(XIO)/crossing_cut.json $(XIO)/crossing.json tests/cases/crossings/crossings.csv $(XIO_CLOCK)
	for v in kept early fabric; do \
	  VARIANT=$$v OUT=$(XIO)/io_$$v.json yosys -q -c tests/cases/io_timing/synth.tcl > $(XIO)/io_$$v.log 2>&1 || exit 1; \
	  TMR_DELAYS_OUT=$(XIO)/io_$${v}_delays.json $(XIO_PNR) --json $(XIO)/io_$$v.json --lpf constraints/tof_top.lpf \
	    --post-route syn/route_delays.py > $(XIO)/io_$${v}_pnr.log 2>&1 || { tail -20 $(XIO)/io_$${v}_pnr.log; exit 1; }; \
	done
	python3 scripts/check_io.py $(XIO)/io_kept_delays.json $(XIO_PINS)
	! python3 scripts/check_io.py $(XIO)/io_early_delays.json $(XIO_PINS) > $(XIO)/io_early.txt
	grep -q "read capture: setup margin" $(XIO)/io_early.txt
	! python3 scripts/check_io.py $(XIO)/io_fabric_delays.json $(XIO_PINS) > $(XIO)/io_fabric.txt
	grep -q "is not in an output register" $(XIO)/io_fabric.txt

unit: $(addprefix unit-,$(subst /,_,$(UNIT_TB)))

unit-%:
	$(MAKE) -C tb/$(subst _,/,$*) $(if $(filter warp,$*),-j6) test BUILD=$(BUILD)/unit/$*

# Unit testbenches written from the documents alone, beside the authors' own
spec: $(addprefix spec-,$(SPEC_TB))

spec-%:
	$(MAKE) -C tb/$*_spec test BUILD=$(BUILD)/unit/$*_spec

# Their planted faults, each in a copy of the unit, outside CI
spec-mutants:
	@for u in $(SPEC_TB); do $(MAKE) --no-print-directory -C tb/$${u}_spec mutants BUILD=$(BUILD)/unit/$${u}_spec || exit 1; done

sim:
	$(MAKE) -C tb/top sim CASE=$(ROOT)/tests/cases/ci_short BUILD=$(BUILD)/top

# SDRAM double and single errors late in a frame (review finding R2)
sim-r2:
	$(MAKE) -C tb/top sim CASE=$(ROOT)/tests/cases/r2_sdram BUILD=$(BUILD)/top

sim-case-%:
	$(MAKE) -C tb/top sim CASE=$(ROOT)/tests/cases/$* BUILD=$(BUILD)/top

# Full size, outside CI: the plain case, then credits withheld, SDRAM errors
# and mid-frame table writes
sim-full:
	$(MAKE) -C tb/top sim CASE=$(ROOT)/tests/cases/full480 BUILD=$(BUILD)/top_full
	$(MAKE) -C tb/top sim CASE=$(ROOT)/tests/cases/full_faults BUILD=$(BUILD)/top_full

# UPSET INJECTION
# The injector's tables come from the elaborated design, so they follow the
# triplicated copies without edits.
UPSET_JOBS ?= 2

upset-build:
	python3 scripts/upsets.py list
	python3 scripts/upsets.py gen
	python3 scripts/upsets.py build

# A fixed sample of every triplicated unit, every kind of copy bit and every
# memory, the delay-buffer and wiggling-table faults of review finding R2, a
# control register of every datapath unit, and a two-copy upset and a bit
# given no cycles that must be reported
upset-sample: upset-build
	python3 scripts/upsets.py sample

# Two copies of one bit flipped together, and a bit given a bound of no
# cycles, must be reported
upset-fail: upset-build
	python3 scripts/upsets.py fail

# Every listed flop and every memory place, outside CI
upsets: upset-build
	python3 scripts/upsets.py campaign --jobs $(UPSET_JOBS)

# LINE COVERAGE, outside CI
# The Verilator benches of the CI checks, built with --coverage-line. Benches
# that run only in Icarus (reset, tapcorr, median, warp, phase, regfile) give
# no data, and the upset sample and planted bugs are left out.
COVER        := $(BUILD)/coverage
COVER_CHECKS := $(addprefix unit-,common sensor linebuf matcher sdram link spw seq xcheck) $(addprefix spec-,$(SPEC_TB)) \
                sim sim-r2 $(addprefix sim-case-,$(TOP_CASES))

coverage: coverage-selftest
	rm -rf $(COVER)/data $(COVER)/report
	mkdir -p $(COVER)
	status=0; \
	BUILD=$(COVER) COVERAGE=1 COVERAGE_DIR=$(COVER)/data VJOBS=2 \
	  python3 scripts/run_checks.py $(JOBS) $(COVER)/logs $(COVER_CHECKS) || status=1; \
	python3 scripts/coverage.py report $(COVER)/data $(COVER)/report || status=1; \
	exit $$status

# The report must pass on full data, and fail on a unit under the limit, a unit
# without data and a file with processes but no data.
coverage-selftest:
	python3 scripts/coverage.py selftest $(COVER)/selftest
	python3 scripts/coverage.py report $(COVER)/selftest/pass.info $(COVER)/selftest/pass > /dev/null
	! python3 scripts/coverage.py report $(COVER)/selftest/fail.info $(COVER)/selftest/fail > $(COVER)/selftest/fail.txt
	grep -q "FAIL common: 80.0% of lines" $(COVER)/selftest/fail.txt
	grep -q "FAIL median: no coverage data" $(COVER)/selftest/fail.txt
	grep -q "FAIL warp: diff_writer.sv has processes but no coverage data" $(COVER)/selftest/fail.txt
	test $$(grep -c ^FAIL $(COVER)/selftest/fail.txt) -eq 3

# GATE-LEVEL SMOKE TEST, outside CI
# The whole design is synthesized at the row count of the case, since
# IMAGE_ROWS is fixed in the netlist, and the netlist replaces the RTL in the
# top-level testbench.
GATE      := $(BUILD)/gate
GATE_CASE := gate_smoke
GATE_ROWS := $(shell sed -n 's/^rows *= *\([0-9]*\)/\1/p' tests/cases/$(GATE_CASE)/scene.cfg)

$(GATE)/tof_top.json: $(RTL) syn/synth.tcl
	mkdir -p $(GATE)
	RTL_FILES="$(RTL)" IMAGE_ROWS=$(GATE_ROWS) OUT=$(GATE) \
	  yosys -c syn/synth.tcl > $(GATE)/yosys.log 2>&1 || { tail -30 $(GATE)/yosys.log; exit 1; }

$(GATE)/tof_top.v: $(GATE)/tof_top.json
	yosys -q -p "read_json $<; write_verilog -noattr $@" > $(GATE)/write.log 2>&1 || { tail -30 $(GATE)/write.log; exit 1; }

gate: $(GATE)/tof_top.v
	$(MAKE) -C tb/top sim DUT=gate NETLIST=$< CASE=$(ROOT)/tests/cases/$(GATE_CASE) BUILD=$(GATE)/top

# FOUR-STATE POWER-ON RUN, outside CI
# Icarus with X's kept, from power-on until every domain is out of reset and
# running. The copy registers come from the elaborated design, as the upset
# injector's do, and a run with an X planted in a copy register and one with
# an X planted on a pin must fail.
FOUR     := $(BUILD)/four_state
FOUR_US  ?= 150
FOUR_PLANT_US ?= 20

$(FOUR)/tb_power_on.vvp: $(RTL) $(SIMRTL) tb/top/tb_power_on.sv scripts/four_state.py scripts/upsets.py
	mkdir -p $(FOUR)
	UPSET_BUILD=$(FOUR) python3 scripts/upsets.py list --rows 64 > $(FOUR)/list.log 2>&1 || { tail -20 $(FOUR)/list.log; exit 1; }
	python3 scripts/four_state.py $(FOUR)/targets_rows64.json $(FOUR)/x_checks.sv
	iverilog -g2012 -o $@ -s tb_power_on -P tb_power_on.IMAGE_ROWS=64 $(SIMRTL) $(RTL) $(FOUR)/x_checks.sv \
	  tb/top/tb_power_on.sv > $(FOUR)/build.log 2>&1 || { grep -v warning $(FOUR)/build.log | head -30; exit 1; }

sim-4state: $(FOUR)/tb_power_on.vvp sim-4state-selftest
	vvp -n $< +run_us=$(FOUR_US) > $(FOUR)/run.log 2>&1; status=$$?; \
	grep "^tb_power_on\|^x_checks" $(FOUR)/run.log | head -60; \
	test $$status -eq 0 && grep -q "^tb_power_on: PASS" $(FOUR)/run.log

# The planted X's, each of which must fail the run on its own check
sim-4state-selftest: $(FOUR)/tb_power_on.vvp
	! vvp -n $< +run_us=$(FOUR_PLANT_US) +plant=copy > $(FOUR)/plant_copy.log 2>&1
	grep -q "^x_checks: FAIL X in u_backend.g_tmr\[0\].u_copy" $(FOUR)/plant_copy.log
	! vvp -n $< +run_us=$(FOUR_PLANT_US) +plant=pin > $(FOUR)/plant_pin.log 2>&1
	grep -q "^tb_power_on: FAIL X on a pin" $(FOUR)/plant_pin.log
	@echo "four-state checks: 2 of 2 planted X's caught"

# SYNTHESIS
# A fresh checkout dates every file anew, so the netlist is kept when the
# content of its inputs is unchanged.
SYNTH_INPUTS := $(RTL) syn/synth.tcl syn/protected_scopes.txt scripts/check_copies.py

$(BUILD)/synth/tof_top.json: $(SYNTH_INPUTS)
	mkdir -p $(BUILD)/synth
	@sum="$$(cat $(SYNTH_INPUTS) | sha256sum | cut -c1-16) rows $(ROWS)"; \
	if [ -f $@ ] && [ "$$(cat $(BUILD)/synth/inputs.sha 2>/dev/null)" = "$$sum" ]; then \
	  echo "synthesis inputs unchanged, netlist kept"; touch $@; \
	else \
	  rm -f $(BUILD)/synth/inputs.sha; \
	  RTL_FILES="$(RTL)" IMAGE_ROWS=$(ROWS) OUT=$(BUILD)/synth \
	    yosys -c syn/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -30 $(BUILD)/synth/yosys.log; exit 1; }; \
	  echo "$$sum" > $(BUILD)/synth/inputs.sha; \
	fi
	python3 scripts/check_synth.py $(BUILD)/synth
	python3 scripts/check_copies.py $@ --require syn/protected_scopes.txt --table $(BUILD)/synth/copies.csv > $(BUILD)/synth/copies.txt \
	  || { tail -30 $(BUILD)/synth/copies.txt; exit 1; }
	tail -3 $(BUILD)/synth/copies.txt

synth: $(BUILD)/synth/tof_top.json

# The crossing list of the synthesized netlist, compared with the committed one
CROSSING_ARGS = --lpf constraints/tof_top.lpf --waivers constraints/crossing_waivers.csv --rtl $(RTL)

crossings: $(BUILD)/synth/tof_top.json
	python3 scripts/crossings.py $< $(CROSSING_ARGS) --out $(BUILD)/synth/crossings.csv --compare constraints/crossings.csv

pack: $(BUILD)/synth/tof_top.json
	python3 scripts/crossings.py $< $(CROSSING_ARGS) --out $(BUILD)/synth/crossings.csv --compare constraints/crossings.csv
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf constraints/tof_top.lpf \
	  --pre-pack syn/prepack.py --pack-only > $(BUILD)/synth/pack.log 2>&1 || { tail -30 $(BUILD)/synth/pack.log; exit 1; }
	grep -A40 "Device utilisation" $(BUILD)/synth/pack.log | head -45

# PLACE AND ROUTE, outside CI, one process per seed
# The placement is written before routing, so the region check also runs on a seed
# whose routing does not finish.
PNR_FLAGS := --85k --package CABGA381 --speed 8 --lpf constraints/tof_top.lpf --placer static --router router2 \
             --pre-pack syn/prepack.py --pre-place syn/regions.py --pre-route syn/regions_fix.py --post-route syn/route_delays.py

pnr: $(BUILD)/synth/tof_top.json
	@mkdir -p $(BUILD)/pnr
	python3 scripts/check_regions.py --layout constraints/regions.csv
	@for s in $(SEEDS); do \
	  ( TMR_PLACED_OUT=$(BUILD)/pnr/placed_$$s.json TMR_DELAYS_ON_ERROR=record nextpnr-ecp5 $(PNR_FLAGS) --json $< --seed $$s \
	      --report $(BUILD)/pnr/report_$$s.json --write $(BUILD)/pnr/routed_$$s.json --textcfg $(BUILD)/pnr/tof_top_$$s.config \
	      > $(BUILD)/pnr/seed_$$s.log 2>&1; echo "seed $$s exit $$?" ) & \
	done; wait
	@python3 scripts/pnr_summary.py $(BUILD)/pnr $(SEEDS) | tee $(BUILD)/pnr/summary.txt; status=$${PIPESTATUS[0]}; \
	python3 scripts/crossings.py $< $(CROSSING_ARGS) --out $(BUILD)/pnr/crossings_list.csv --compare constraints/crossings.csv \
	  > $(BUILD)/pnr/crossings_list.txt || { tail -5 $(BUILD)/pnr/crossings_list.txt; status=1; }; \
	for s in $(SEEDS); do \
	  design=$(BUILD)/pnr/routed_$$s.json; [ -f $$design ] || design=$(BUILD)/pnr/placed_$$s.json; \
	  echo "seed $$s: checks on $$design"; \
	  python3 scripts/check_copies.py $< --routed $$design --require syn/protected_scopes.txt \
	    > $(BUILD)/pnr/copies_$$s.txt || { tail -5 $(BUILD)/pnr/copies_$$s.txt; status=1; }; \
	  python3 scripts/check_regions.py $$design constraints/regions.csv --table $(BUILD)/pnr/regions_$$s.csv \
	    > $(BUILD)/pnr/regions_$$s.txt || { tail -5 $(BUILD)/pnr/regions_$$s.txt; status=1; }; \
	  tail -1 $(BUILD)/pnr/regions_$$s.txt; \
	  python3 scripts/check_crossings.py $(BUILD)/pnr/delays_$$s.json $< $(BUILD)/pnr/crossings_list.csv $(CROSSING_ARGS) \
	    --report $(BUILD)/pnr/crossings_$$s.csv > $(BUILD)/pnr/crossings_$$s.txt || { tail -5 $(BUILD)/pnr/crossings_$$s.txt; status=1; }; \
	  python3 scripts/check_io.py $(BUILD)/pnr/delays_$$s.json > $(BUILD)/pnr/io_$$s.txt || { tail -5 $(BUILD)/pnr/io_$$s.txt; status=1; }; \
	  python3 scripts/unit_usage.py $$design $(BUILD)/pnr/usage_$$s.csv > $(BUILD)/pnr/usage_$$s.txt || status=1; \
	  python3 scripts/placement_png.py $$design $(BUILD)/pnr/copies_$$s.png --copies constraints/regions.csv > /dev/null || status=1; \
	done; \
	exit $$status

# OUT-OF-CONTEXT UNIT TIMING, outside CI, e.g. make ooc UNIT=linebuf
UNIT      ?= matcher
OOC_SEEDS ?= 1 2

ooc:
	python3 scripts/ooc.py $(UNIT) $(BUILD)/ooc/$(UNIT) $(OOC_SEEDS)

# The committed seed's routed design, packed. A missing configuration is routed first.
bit:
	[ -f $(BUILD)/pnr/tof_top_$(SEED).config ] || $(MAKE) pnr SEEDS=$(SEED)
	ecppack --input $(BUILD)/pnr/tof_top_$(SEED).config --bit $(BUILD)/pnr/tof_top.bit
	@echo "bitstream of seed $(SEED): $$(stat -c %s $(BUILD)/pnr/tof_top.bit) bytes" | tee $(BUILD)/pnr/bit_size.txt

# RELEASE, from a clean clone: synthesis, place and route of the seeds with the
# checks on each routed netlist, the bitstream, the full-size runs, the upset
# campaign, coverage, the netlist and four-state runs
release:
	python3 scripts/release.py $(BUILD)

mutants:
	python3 scripts/mutants.py run

model:
	$(MAKE) -C formal all BUILD=$(BUILD)/formal

depth:
	$(MAKE) -C model depth BUILD=$(BUILD)/model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/unit $(BUILD)/top $(BUILD)/model $(BUILD)/formal
