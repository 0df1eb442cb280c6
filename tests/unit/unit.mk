# unit tests of the reclaim package
.PHONY: unit

unit: start-reduced
	@tests/unit/run.sh
