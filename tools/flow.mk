# Command lines of the synthesis and layout tools, included by flow/flow.mk

export FLOW_HOME ?= /opt/orfs/flow

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null | head -n 1)

# $(call synth_command,OUT_DIR,SDC,RTL_FILES,LOG)
synth_command = TOP=$(DESIGN) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# $(call pnr_command,SCRIPT,LOG,ENVIRONMENT)
pnr_command = env $(3) FLOW_OUT=$(FLOW_OUT) DESIGN=$(DESIGN) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call klayout_command,SCRIPT,VARIABLES,LOG): a KLayout script in batch mode, VARIABLES as NAME=VALUE words
klayout_command = QT_QPA_PLATFORM=offscreen klayout -zz -r $(1) $(foreach pair,$(2),-rd $(pair)) > $(3) 2>&1

# $(call synth_summary,LOG): cells, registers, area and the estimated slack
synth_summary = grep -h 'FLOW-040' $(1)
