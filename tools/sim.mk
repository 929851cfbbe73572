# Testbench runs: every run in Verilator, and again in the four-state simulator poppy

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := cinclodes_tsdf_tb
# A run is its +test name, with further plusargs after commas (core_reset,stalls,seed=1 runs with
# +test=core_reset +stalls +seed=1).
BENCH_RUNS := workload hash repeat stale walls geometry stalls core_reset core_reset,stalls,seed=1 apb_reset commit \
	idle_reset repeat,ordered_fabric stale,ordered_fabric repeat,read_priority_fabric stale,read_priority_fabric
BENCH_PERIOD_NS := 0.7407
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_RTL := rtl/tsdf_pkg.sv $(filter-out rtl/tsdf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/tsdf_tb_stream_check.sv tb/tsdf_tb_fabric.sv tb/cinclodes_tsdf_tb.sv
BENCH_TB += tb/tsdf_tb_assertions.sv
BENCH_RAMS := $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram7_2048x39.v
BENCH_CELLS := $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := $(BENCH_RTL) $(BENCH_RAMS) $(BENCH_CELLS) $(BENCH_TB)
BENCH_CASES := $(wildcard tests/cases/*/*.hex)
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# A run passes when its last line, Verilator's own closing lines aside, is BENCH PASS and nothing failed.
# $(call bench_verdict,LOG)
bench_verdict = ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $(1) && \
	[ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: bench bench-build bench-xsim

bench-build: $(BENCH_BINARY)

# The kit's fakeram models OR the written data into the old word, so the bench uses a copy that writes.
$(BENCH_DIR)/models/%.v: $(BENCH_KIT)/%.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

$(BENCH_BINARY): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --Mdir $(BENCH_DIR)/obj \
		--top-module $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/verilate.log 2>&1 \
		|| { tail -n 20 $(BENCH_DIR)/verilate.log; exit 1; }

bench: $(BENCH_BINARY) $(BENCH_CASES)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$${run//,/_}.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  if $(call bench_verdict,$$log); then \
	    printf '%-24s pass  %6d ms  %s\n' $$run $$took "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-24s FAIL  %6d ms  %s\n' $$run $$took "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    status=1; \
	  fi; \
	done; \
	echo "bench: all runs in $$total ms"; \
	exit $$status

# The workload at other lane counts. The bench may not override the design's parameters, so each build
# takes a copy of the package with its own LANES, which sets the block and the testbench alike.
BENCH_LANE_COUNTS := 2 3
BENCH_LANE_BINARIES := $(foreach lanes,$(BENCH_LANE_COUNTS),$(BENCH_DIR)/lanes$(lanes)/obj/$(BENCH_TOP))

.PRECIOUS: $(BENCH_DIR)/lanes%/tsdf_pkg.sv

$(BENCH_DIR)/lanes%/tsdf_pkg.sv: rtl/tsdf_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@.tmp
	grep -q 'localparam int LANES = $*;' $@.tmp
	mv $@.tmp $@

$(BENCH_DIR)/lanes%/obj/$(BENCH_TOP): $(BENCH_DIR)/lanes%/tsdf_pkg.sv $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --Mdir $(BENCH_DIR)/lanes$*/obj \
		--top-module $(BENCH_TOP) -o $(BENCH_TOP) $< $(filter-out rtl/tsdf_pkg.sv,$(BENCH_FILES)) \
		> $(BENCH_DIR)/lanes$*/verilate.log 2>&1 || { tail -n 20 $(BENCH_DIR)/lanes$*/verilate.log; exit 1; }

.PHONY: bench-lanes

bench-lanes: $(BENCH_LANE_BINARIES) $(BENCH_CASES)
	BENCH_DIR=$(BENCH_DIR) BENCH_TOP=$(BENCH_TOP) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
		BENCH_PLUSARGS="$(BENCH_PLUSARGS)" bash scripts/bench_lanes.sh $(BENCH_LANE_COUNTS)

# Every run again in the four-state simulator. Each run compiles afresh, which takes about two seconds.
XSIM_DIR := $(BENCH_DIR)/xsim
XSIM_COMMAND = poppy sim -f $(XSIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS)

bench-xsim: $(BENCH_RAMS) $(BENCH_CASES)
	@mkdir -p $(XSIM_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(XSIM_DIR)/files.f
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(XSIM_DIR)/$${run//,/_}.log; \
	  start=$$(date +%s%N); \
	  $(XSIM_COMMAND) +test=$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  if [ $$code -eq 0 ] && $(call bench_verdict,$$log); then \
	    printf '%-24s pass  %6d ms  %s\n' $$run $$took "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-24s FAIL  %6d ms  exit %d  %s\n' $$run $$took $$code \
	      "$$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' -e '%Error' $$log)"; \
	    status=1; \
	  fi; \
	done; \
	echo "bench-xsim: all runs in $$total ms"; \
	exit $$status

# Scan shift of the placed netlist (tests/scan/scan.mk): the kit's cell models with their specify blocks
# off, every flop starting from X
SCAN_SIMULATOR = poppy sim -nospecify --top scan_tb --timescale 1ns/1ps --threads $(THREADS)

# The status check of tests/status/status.mk, again in the four-state simulator
status-check-xsim: $(BENCH_RAMS) tests/status/status_tb.sv
	@mkdir -p $(STATUS_DIR)/xsim
	@printf '%s\n' $(STATUS_FILES) > $(STATUS_DIR)/xsim/files.f
	@start=$$(date +%s%N); \
	timeout $(STATUS_TIMEOUT) poppy sim -f $(STATUS_DIR)/xsim/files.f --top $(STATUS_TOP) --timescale 1ns/1ps \
	  --threads $(THREADS) +period_ns=$(BENCH_PERIOD_NS) > $(STATUS_DIR)/xsim/status.log 2>&1; \
	code=$$?; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	$(call status_verdict,status-check-xsim,$(STATUS_DIR)/xsim/status.log,$$code,$$took)
