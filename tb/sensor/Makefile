.PHONY: test timing
test:
	$(if $(COVERAGE),OUT=$(BUILD)) bash run_tests.sh

timing:
	cd ../.. && sh tb/sensor/ooc.sh && sh tb/sensor/placed.sh

# The receiver beside that of another commit, outside CI, e.g.
# make lockstep REF=3ca6872 ARGS=+upset=single. The planted fault must fail.
REF  ?= HEAD
ARGS ?=
.PHONY: lockstep lockstep-break
lockstep:
	bash lockstep.sh $(REF) $(ARGS)

lockstep-break:
	! BREAK=1 OUT=../../build/sensor/lockstep_break bash lockstep.sh HEAD
	grep -q "^lockstep: [0-9]* edges, [1-9][0-9]* mismatches$$" ../../build/sensor/lockstep_break/run.log
