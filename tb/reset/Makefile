ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/reset

.PHONY: test timing
test:
	OUT=$(BUILD) bash run_tests.sh

# SYS 100 MHZ TIMED AT 133, CORE 125 AT 167, IO AND SENSOR 75 AT 100
timing:
	cd ../.. && sh tb/reset/ooc.sh
