ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/regfile

.PHONY: test timing
test:
	OUT=$(BUILD) bash run_tests.sh

# SYS 100 MHZ TIMED AT 133, CORE 125 MHZ TIMED AT 167
timing:
	cd ../.. && sh tb/regfile/ooc.sh
