ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit/link_spec

UNIT_DIR ?= $(ROOT)/rtl/link
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/common/files.f)) \
       $(addprefix $(UNIT_DIR)/,$(notdir $(shell cat $(ROOT)/rtl/link/files.f))) \
       $(ROOT)/rtl/sim/ODDRX2F.sv $(ROOT)/rtl/sim/IDDRX2F.sv $(ROOT)/tb/models/line_code_pkg.sv $(ROOT)/tb/models/link_rx.sv
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 2 $(if $(COVERAGE),--coverage-line)

CASES := frames credits cut return_loss lock_loss not_ready

.PHONY: test build clean mutants
test: build
	@pass=0; fail=0; \
	for c in $(CASES); do timeout 300 $(BUILD)/tb +case=$$c +verilator+seed+5 +verilator+error+limit+100 > $(BUILD)/$$c.log 2>&1; \
	  if grep -q "^RESULT $$c pass" $(BUILD)/$$c.log; then pass=$$((pass+1)); echo "$$c: pass"; \
	  else fail=$$((fail+1)); echo "$$c: FAIL"; grep -m8 'FAIL\|Error' $(BUILD)/$$c.log | cut -c1-300; fi; done; \
	echo "link_spec: $$pass passed, $$fail failed"; test $$fail -eq 0

build: $(BUILD)/tb

$(BUILD)/tb: tb_link_spec.sv $(RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_link_spec --Mdir $(@D) -o tb $(RTL) tb_link_spec.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Planted faults in a copy of the unit, outside CI
mutants:
	python3 ../common_spec/plant.py mutants.tsv $(ROOT)/rtl/link $(BUILD) $(CURDIR)

clean:
	rm -rf $(BUILD)
