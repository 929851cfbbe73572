# Speed grades of cinclodes_tsdf
# One RTL, floorplan and flow make both grades. GRADE picks the core clock's constraints, the design file,
# the build folder, the sign-off configuration (which includes the grade's limits and goals) and the grade's
# layout settings. The default is the 1.35 GHz grade, the block's grade of record.
#   make GRADE=1p5ghz place      the 1.5 GHz grade, in $(BUILD)/cinclodes_tsdf_1p5ghz
GRADES := 1p35ghz 1p5ghz
GRADE ?= 1p35ghz

ifeq ($(GRADE),1p35ghz)
GRADE_NAME := $(DESIGN)
DESIGN_FILE := design.json
SDC_FUNC := constraints/func.sdc
GRADE_SETTINGS :=
PINS_FROM :=
# The pins stay where release 2.4 has them (flow/pins.def, written by scripts/pin_plan.py from its floorplan).
PIN_PLAN := flow/pins.def
else ifeq ($(GRADE),1p5ghz)
GRADE_NAME := $(DESIGN)_1p5ghz
DESIGN_FILE := design_1p5ghz.json
SDC_FUNC := constraints/func_1p5ghz.sdc
GRADE_SETTINGS := flow/grade_1p5ghz.tcl
# The pins stand where the grade of record's floorplan has them.
PINS_FROM := $(BUILD)/$(DESIGN)/floorplan.def
PIN_PLAN := $(PINS_FROM)
else
$(error GRADE '$(GRADE)' is none of $(GRADES))
endif

# Scan shift runs at 100 MHz on both clocks in both grades.
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
# the core clock's period in ns, from the grade's design file, for the simulator's benches
GRADE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])' 2>/dev/null)
