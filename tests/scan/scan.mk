# Scan shift simulation of the placed netlist, after flow/flow.mk and tools/sim.mk

SCAN_SIM_DIR := $(FLOW_OUT)/scan_sim
SCAN_SEED ?= 1

.PHONY: scan-sim

scan-sim: $(FLOW_OUT)/netlist.done $(BENCH_RAMS) tests/scan/scan_tb.sv tests/scan/run_scan.py
	python3 tests/scan/run_scan.py --netlist $(FLOW_OUT)/place.v --chains $(FLOW_OUT)/scan_chains.txt \
		--rams $(BENCH_DIR)/models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--work $(SCAN_SIM_DIR) --seed $(SCAN_SEED) --simulator "$(SCAN_SIMULATOR)"
