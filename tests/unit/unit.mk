# unit tests of the reclaim package
.PHONY: unit unit-hold

unit: start-reduced
	@tests/unit/run.sh

unit-hold: start-reduced
	@UNIT_OUTSIDE_CI=1 UNIT_WORK=$(abspath build/unit/hold) tests/unit/run.sh
