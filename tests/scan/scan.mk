# Scan shift and capture simulation of the placed netlist, after flow/flow.mk and tools/sim.mk

SCAN_SIM_DIR := $(FLOW_OUT)/scan_sim
SCAN_SEED ?= 1
scan_sim_command = python3 tests/scan/run_scan.py --netlist $(1) --chains $(2) \
	--rams $(BENCH_DIR)/models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	--work $(3) --seed $(SCAN_SEED) --simulator "$(SCAN_SIMULATOR)"

.PHONY: scan-sim scan-sim-eco

scan-sim: $(FLOW_OUT)/netlist.done $(BENCH_RAMS) tests/scan/scan_tb.sv tests/scan/run_scan.py
	$(call scan_sim_command,$(FLOW_OUT)/place.v,$(FLOW_OUT)/scan_chains.txt,$(SCAN_SIM_DIR))

# the routed netlist of the metal-only ECO ECO_NAME, with the chain list that the stage wrote beside it, in
# SCAN_ECO_DIR if that names another folder
SCAN_ECO_DIR ?= $(METAL_ECO_OUT)
scan-sim-eco: $(BENCH_RAMS) tests/scan/scan_tb.sv tests/scan/run_scan.py
	@test -n "$(ECO_NAME)" || { echo "scan: give the metal-only ECO as ECO_NAME=NAME"; exit 1; }
	$(call scan_sim_command,$(SCAN_ECO_DIR)/$(ECO_NAME).v,$(SCAN_ECO_DIR)/$(ECO_NAME)_chains.txt,$(SCAN_ECO_DIR)/$(ECO_NAME)_scan_sim)
