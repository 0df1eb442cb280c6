# unit tests of the reclaim package
.PHONY: unit

unit:
	@tests/unit/run.sh
