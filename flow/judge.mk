# compute_tile bars: signoff and fresh timing on start and result
JUDGE       ?= tclsh flow/judge.tcl
JUDGE_NOISE ?= -noise_ps 0 -tns_noise_ps 0

# extra arguments for every run, such as -D reduced_result_dir=build/other
JUDGE_ARGS  ?=

.PHONY: judge-compute_tile judge-reduced

judge-compute_tile:
	$(JUDGE) run start $(JUDGE_ARGS)
	$(JUDGE) run result $(JUDGE_ARGS)
	$(JUDGE) bars compute_tile start result $(JUDGE_NOISE)

judge-reduced:
	$(JUDGE) run reduced_start $(JUDGE_ARGS)
	$(JUDGE) run reduced_result $(JUDGE_ARGS)
	$(JUDGE) bars compute_tile_reduced reduced_start reduced_result $(JUDGE_NOISE) -leakage report
