.PHONY: test timing
test:
	$(if $(COVERAGE),OUT=$(BUILD)) bash run_tests.sh

timing:
	cd ../.. && sh tb/sensor/ooc.sh && sh tb/sensor/placed.sh
