ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit/seq_spec

UNIT_DIR ?= $(ROOT)/rtl/seq
RTL := $(addprefix $(ROOT)/rtl/common/,sync_bit.sv tmr_vote.sv reset_sync.sv async_fifo.sv) \
       $(addprefix $(UNIT_DIR)/,frame_seq_pkg.sv frame_seq_fe_copy.sv frame_events_copy.sv frame_seq_be_copy.sv frame_seq.sv)
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 -j 2 $(if $(COVERAGE),--coverage-line)

CASES := close_order abort_subframe7

.PHONY: test build clean mutants
test: build
	@pass=0; fail=0; \
	for c in $(CASES); do timeout 300 $(BUILD)/tb +case=$$c > $(BUILD)/$$c.log 2>&1; \
	  if grep -q "^RESULT $$c pass" $(BUILD)/$$c.log; then pass=$$((pass+1)); echo "$$c: pass"; \
	  else fail=$$((fail+1)); echo "$$c: FAIL"; grep -m8 'FAIL\|Error' $(BUILD)/$$c.log; fi; done; \
	echo "seq_spec: $$pass passed, $$fail failed"; test $$fail -eq 0

build: $(BUILD)/tb

$(BUILD)/tb: tb_frame_seq_spec.sv $(RTL)
	mkdir -p $(@D)
	verilator $(VFLAGS) --top-module tb_frame_seq_spec --Mdir $(@D) -o tb $(RTL) tb_frame_seq_spec.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

# Planted faults in a copy of the unit, outside CI
mutants:
	python3 ../common_spec/plant.py mutants.tsv $(ROOT)/rtl/seq $(BUILD) $(CURDIR)

clean:
	rm -rf $(BUILD)
