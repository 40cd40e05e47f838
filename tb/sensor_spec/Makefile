ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit/sensor_spec

UNIT_DIR ?= $(ROOT)/rtl/sensor
RTL := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/common/files.f)) \
       $(addprefix $(UNIT_DIR)/,$(notdir $(shell cat $(ROOT)/rtl/sensor/files.f))) \
       $(addprefix $(ROOT)/rtl/sim/,ECLKSYNCB.sv CLKDIVF.sv DELAYF.sv IDDRX2F.sv)
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 2 $(if $(COVERAGE),--coverage-line)

# case and its run arguments, the skew and phase of the sensor
RUNS := aligned:+phase=0.0 aligned:+phase=0.5+skew_max aligned:+phase=0.8 line_errors:+phase=0.3 \
        retrain_late:+phase=0.6 retrain_now:+phase=0.1 skew_late4:+phase=0.2 skew_early4:+phase=0.7 \
        skew_late8:+phase=0.4 skew_late3:+phase=0.5 skew_early3:+phase=0.9

.PHONY: test build clean mutants
test: build
	@pass=0; fail=0; n=0; \
	for r in $(RUNS); do c=$${r%%:*}; args=$$(echo $${r#*:} | tr '+' ' ' | sed 's/ / +/g'); n=$$((n+1)); \
	  timeout 300 $(BUILD)/tb +case=$$c $$args +verilator+seed+$$n > $(BUILD)/run$$n.log 2>&1; \
	  if grep -q "^RESULT $$c pass" $(BUILD)/run$$n.log; then pass=$$((pass+1)); echo "$$c$$args: pass"; \
	  else fail=$$((fail+1)); echo "$$c$$args: FAIL"; grep -m8 'FAIL\|Error' $(BUILD)/run$$n.log | cut -c1-300; fi; done; \
	echo "sensor_spec: $$pass passed, $$fail failed"; test $$fail -eq 0

build: $(BUILD)/tb

$(BUILD)/tb: tb_sensor_spec.sv $(RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_sensor_spec --Mdir $(@D) -o tb $(RTL) tb_sensor_spec.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Planted faults in a copy of the unit, outside CI
mutants:
	python3 ../common_spec/plant.py mutants.tsv $(ROOT)/rtl/sensor $(BUILD) $(CURDIR)

clean:
	rm -rf $(BUILD)
