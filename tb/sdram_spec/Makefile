ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit/sdram_spec

UNIT_DIR ?= $(ROOT)/rtl/sdram
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/common/files.f)) \
       $(addprefix $(UNIT_DIR)/,$(notdir $(shell cat $(ROOT)/rtl/sdram/files.f))) \
       $(ROOT)/rtl/sim/ODDRX1F.sv $(ROOT)/tb/models/sdr_sdram.sv
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 2 \
          --x-assign unique --x-initial unique $(if $(COVERAGE),--coverage-line)

CASES      := traffic scrub_race scrub_pace ecc refresh_load handover priority reset_core reset_sys
INIT_CASES := init

.PHONY: test build build-short clean mutants
test: build
	@pass=0; fail=0; \
	for c in $(CASES); do $(BUILD)/short/tb +case=$$c +verilator+seed+7 > $(BUILD)/$$c.log 2>&1; \
	  if grep -q "^RESULT $$c pass" $(BUILD)/$$c.log; then pass=$$((pass+1)); echo "$$c: pass"; \
	  else fail=$$((fail+1)); echo "$$c: FAIL"; grep -m5 'FAIL\|Error\|violation' $(BUILD)/$$c.log; fi; done; \
	for c in $(INIT_CASES); do $(BUILD)/full/tb +case=$$c > $(BUILD)/$$c.log 2>&1; \
	  if grep -q "^RESULT $$c pass" $(BUILD)/$$c.log; then pass=$$((pass+1)); echo "$$c: pass"; \
	  else fail=$$((fail+1)); echo "$$c: FAIL"; grep -m5 'FAIL\|Error\|violation' $(BUILD)/$$c.log; fi; done; \
	echo "sdram_spec: $$pass passed, $$fail failed"; test $$fail -eq 0

build: $(BUILD)/short/tb $(BUILD)/full/tb

build-short: $(BUILD)/short/tb

$(BUILD)/short/tb: tb_sdram_spec.sv $(RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_sdram_spec --Mdir $(@D) -o tb $(RTL) tb_sdram_spec.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/full/tb: tb_sdram_spec.sv $(RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) -GPOWERUP_CYCLES=20000 --top-module tb_sdram_spec --Mdir $(@D) -o tb $(RTL) tb_sdram_spec.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Planted faults in a copy of the unit, outside CI
mutants:
	python3 ../common_spec/plant.py mutants.tsv $(ROOT)/rtl/sdram $(BUILD) $(CURDIR) build-short short/tb

clean:
	rm -rf $(BUILD)
