ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/xcheck
MODEL := $(BUILD)/model/libtofmodel.a
export TMPDIR ?= /tmp

rtl = $(addprefix $(ROOT)/,$(shell cat $(foreach unit,$(1),$(ROOT)/rtl/$(unit)/files.f)))
COMMON  := $(addprefix $(ROOT)/rtl/common/,secded_enc.sv secded_dec.sv bram_tdp.sv bram_sdp.sv)
TAPCORR := $(COMMON) $(call rtl,tapcorr)
MEDIAN  := $(call rtl,median)
WARP    := $(COMMON) $(call rtl,warp)
PHASE   := $(COMMON) $(call rtl,phase)

VERILATOR := verilator --cc --exe --build -j 2 $(if $(COVERAGE),--coverage-line)
CXXFLAGS  := -std=c++17 -O2 -I$(ROOT)/model -I$(CURDIR)

BINARIES := $(BUILD)/tapcorr/Vtap_correct $(BUILD)/median_64/Vvector_median $(BUILD)/median_480/Vvector_median \
            $(BUILD)/warp_64/Vdelay_warp $(BUILD)/warp_480/Vdelay_warp $(BUILD)/phase/Vphase_unit

.PHONY: test build line-gap clean

# A binary that fails to build is counted as a failed check by the runner.
test: | $(BUILD)
	@-$(MAKE) -k -j 2 --no-print-directory build > $(BUILD)/build.log 2>&1 || grep -E 'Error|error' $(BUILD)/build.log | head -20
	@BUILD=$(BUILD) ./run_tests.sh

build: $(BINARIES)

# The warp with a line's first pixel in the cycle after the previous line end.
line-gap: $(BUILD)/warp_64/Vdelay_warp
	$< --frames 1 --line-gap 1

$(MODEL): $(ROOT)/model/tof_model.cpp $(ROOT)/model/tof_model.h $(ROOT)/model/secded_tables.h
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model

$(BUILD)/tapcorr/Vtap_correct: tb_tap_correct.cpp xcheck.h $(MODEL) $(TAPCORR)
	$(VERILATOR) -Mdir $(@D) --top-module tap_correct -CFLAGS "$(CXXFLAGS)" -LDFLAGS "$(MODEL)" \
	  $(TAPCORR) tb_tap_correct.cpp > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/median_%/Vvector_median: tb_vector_median.cpp xcheck.h $(MODEL) $(MEDIAN)
	$(VERILATOR) -Mdir $(@D) --top-module vector_median -GIMAGE_ROWS=$* -CFLAGS "$(CXXFLAGS) -DIMAGE_ROWS=$*" \
	  -LDFLAGS "$(MODEL)" $(MEDIAN) tb_vector_median.cpp > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/warp_%/Vdelay_warp: tb_delay_warp.cpp xcheck.h $(MODEL) $(WARP)
	$(VERILATOR) -Mdir $(@D) --top-module delay_warp -GIMAGE_ROWS=$* -CFLAGS "$(CXXFLAGS) -DIMAGE_ROWS=$*" \
	  -LDFLAGS "$(MODEL)" $(WARP) tb_delay_warp.cpp > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

$(BUILD)/phase/Vphase_unit: tb_phase_unit.cpp xcheck.h $(MODEL) $(PHASE)
	$(VERILATOR) -Mdir $(@D) --top-module phase_unit -CFLAGS "$(CXXFLAGS)" -LDFLAGS "$(MODEL)" \
	  $(PHASE) tb_phase_unit.cpp > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(if $(COVERAGE),python3 $(ROOT)/scripts/coverage.py wrap $@)

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@
