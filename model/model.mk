# C model and test-case generator

MODEL_DIR := build/model
MODEL_CASES := $(MODEL_DIR)/cases
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c99 -O2 -Wall -Wextra -ffp-contract=off
MODEL_LIB := model/tsdf_arith.c model/tsdf_frame.c
MODEL_HEADERS := model/tsdf_model.h model/tsdf_volume.h

.PHONY: model model-check cases cases-update

model: $(MODEL_DIR)/check_arith $(MODEL_DIR)/gen_cases

$(MODEL_DIR)/check_arith: model/check_arith.c $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/check_arith.c $(MODEL_LIB)

$(MODEL_DIR)/gen_cases: model/gen_cases.c model/tsdf_volume.c $(MODEL_LIB) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/gen_cases.c model/tsdf_volume.c $(MODEL_LIB) -lm

model-check: $(MODEL_DIR)/check_arith
	$(MODEL_DIR)/check_arith

# The committed cases must match a fresh run of the generator exactly. The ECO trials' folders hold RTL patches
# and change files, not generated cases.
cases: $(MODEL_DIR)/gen_cases
	rm -rf $(MODEL_CASES)
	$(MODEL_DIR)/gen_cases $(MODEL_CASES)
	diff -r -q -x README.rst -x 'eco_trial_*' $(MODEL_CASES) tests/cases

cases-update: $(MODEL_DIR)/gen_cases
	$(MODEL_DIR)/gen_cases tests/cases

# The kplane case is written into the build folder only, and played on the bench of make bench for its figure.
KPLANE_DIR := $(MODEL_DIR)/kplane

.PHONY: bench-kplane

bench-kplane: $(MODEL_DIR)/gen_cases bench-build
	rm -rf $(KPLANE_DIR)
	mkdir -p $(KPLANE_DIR)/tests/cases
	$(MODEL_DIR)/gen_cases $(KPLANE_DIR)/tests/cases kplane
	BENCH_BINARY=$(BENCH_BINARY) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) bash scripts/bench_kplane.sh $(KPLANE_DIR)
