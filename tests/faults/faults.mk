# planted faults, each caught by its own check
.PHONY: faults

faults: start-reduced
	tests/faults/run.sh
