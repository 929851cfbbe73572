# Cinclodes-TSDF build: model, tests, synthesis, layout and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
DESIGN := cinclodes_tsdf
THREADS ?= 4

include flow/grade.mk

include model/model.mk
include tests/unit/unit.mk
include tests/unit/transform.mk
include tools/sim.mk
include tests/status/status.mk
include tools/flow.mk
include flow/flow.mk
include tests/scan/scan.mk
include tests/formal/formal.mk
include tools/equiv.mk
include tools/ci.mk

.PHONY: all check signoff signoff-scripts signoff-quick signoff-ci signoff-early trials

all: place

# checks that run at every landing
check:
	bash scripts/ci_check.sh

# whole sign-off run and the project's own scripts, outside CI; SIGNOFF_FLAGS adds options such as --record
# The planted fault sram_off_column runs the target check, which reads the lane's own count.
# A grade that takes its footprint from the grade of record has that grade's views built too, for the footprint
# check and its planted fault.
signoff: gds views lane-size $(if $(PINS_FROM),record-views)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE_NAME) || status=1; \
	$(MAKE) -s GRADE=$(GRADE) signoff-scripts || status=1; \
	exit $$status

# the checks that the sign-off command does not make
signoff-scripts: scan-sim bench-xsim status-check status-check-xsim powerup-check clock-check targets hash-channel supply-check view-check hold-buffers \
  spare-report timing-correlation $(if $(PINS_FROM),footprint-check)
	$(MAKE) -s slices-check SLICES_DEF=$(FLOW_OUT)/final.def
	python3 scripts/count_slvt.py $(FLOW_OUT)/final.def
	bash tests/faults/correlation_offset.sh $(FLOW_OUT)/correlation $(BUILD)/signoff/$(GRADE_NAME)/timing

signoff-quick:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/quick

# function checks of every landing
signoff-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

# constraints and taps on the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def --out $(BUILD)/signoff/early_$(GRADE_NAME)

# the trial changes of the metal-only ECO stage, each signed off in a scratch copy, outside CI
trials: eco
	GRADE=$(GRADE) bash scripts/trial_eco.sh lane --signoff
	GRADE=$(GRADE) bash scripts/trial_eco.sh apb --signoff
