# The bench's random-start runs on a planted fault, outside CI

BENCH_FAULTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: bench-random-start-bad
bench-random-start-bad:
	@BENCH_JOBS=$(NUM_CORES) $(BENCH_FAULTS_DIR)/bench_random_start.sh
