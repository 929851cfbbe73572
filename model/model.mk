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

# The committed cases must match a fresh run of the generator exactly.
cases: $(MODEL_DIR)/gen_cases
	rm -rf $(MODEL_CASES)
	$(MODEL_DIR)/gen_cases $(MODEL_CASES)
	diff -r -q -x README.rst $(MODEL_CASES) tests/cases

cases-update: $(MODEL_DIR)/gen_cases
	$(MODEL_DIR)/gen_cases tests/cases
